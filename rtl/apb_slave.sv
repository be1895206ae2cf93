module apb_slave (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        reset_now_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [13:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_in_reset,
  output logic        core_reset_ack
);

  localparam logic [13:0] STATUS_WORD = 14'h0001;

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    RELEASE
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        core_in_reset_sync;
  logic        core_in_reset_last;
  logic        pready_hold;
  logic        pslverr_hold;
  logic        reset_seen;
  logic        handshake_reset;
  logic        access;
  logic        start;
  logic        answer;
  logic        refuse;
  logic        status_read;

  // both synchronizers run through presetn so that they show the core's live state
  bit_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (pclk),
    .reset_n  (1'b1),
    .data_in  ({acknowledge, core_in_reset}),
    .data_out ({acknowledge_sync, core_in_reset_sync})
  );

  assign handshake_reset = ~(reset_now_n & reset_n);

  assign access = apb_psel & apb_penable & ~pready_hold;
  // a request sent to the core always waits for the core's own answer
  assign start = apb_psel & ~pready_hold & ~core_in_reset_sync & (state == IDLE);
  assign answer = access & (state == WAITING) & acknowledge_sync;
  assign refuse = access & (state == IDLE) & core_in_reset_sync;
  assign status_read = (request_address == STATUS_WORD) & ~request_write;

  // request to the core
  always_ff @(posedge pclk) begin
    if (handshake_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (answer) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

  // core reset status
  always_ff @(posedge pclk) begin
    if (handshake_reset) begin
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= core_in_reset_sync;
    end
  end

  // transfer state
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= RELEASE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (answer) begin
            state <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response to the bus
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      pready_hold <= 1'b0;
      pslverr_hold <= 1'b0;
      apb_prdata <= '0;
    end else begin
      pready_hold <= answer | refuse;
      pslverr_hold <= refuse | (answer & response_error);
      if (answer & ~response_error) begin
        apb_prdata <= response_data | {31'b0, status_read & reset_seen};
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // status bit: a core reset that starts while presetn is low is not recorded
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      core_in_reset_last <= 1'b1;
      reset_seen <= 1'b0;
    end else begin
      core_in_reset_last <= core_in_reset_sync;
      if (core_in_reset_sync & ~core_in_reset_last) begin
        reset_seen <= 1'b1;
      end else if (answer & ~response_error & status_read) begin
        reset_seen <= 1'b0;
      end
    end
  end

  assign apb_pready = pready_hold & reset_now_n;
  assign apb_pslverr = pslverr_hold & reset_now_n;

endmodule
