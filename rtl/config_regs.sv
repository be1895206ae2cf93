module config_regs #(
  parameter int KES_PE_COUNT = 17
) (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              reset_now_n,
  input  logic              test_enable,
  input  logic              request,
  input  logic [13:0]       request_address,
  input  logic              request_write,
  input  logic [31:0]       request_data,
  output logic              acknowledge,
  output logic [31:0]       response_data,
  output logic              response_error,
  output logic              core_in_reset,
  input  logic              core_reset_ack,
  output logic [15:0]       line_enable,
  output logic [15:0]       update_hold,
  output logic [15:0][11:0] region_base,
  output logic [15:0][12:0] region_size,
  output logic [15:0][7:0]  il_block,
  output logic [15:0][7:0]  il_depth,
  output logic [15:0][7:0]  cw_length_setting,
  output logic [15:0][4:0]  cw_check_setting,
  output logic [38:0]       inject_mask,
  output logic              inject_arm,
  input  logic [15:0]       hold_active,
  input  logic [15:0]       front_line_busy,
  input  logic [15:0]       back_line_busy,
  input  logic [15:0]       di_line_busy,
  input  logic [15:0]       config_error,
  input  logic [15:0]       check_error,
  input  logic              secded_fixed,
  input  logic              secded_double,
  input  logic              rs_corrected,
  input  logic              rs_uncorrectable,
  input  logic              lost_codeword,
  output logic              bt_request,
  output logic              bt_write,
  output logic [11:0]       bt_word,
  output logic [31:0]       bt_write_data,
  input  logic              bt_done,
  input  logic [31:0]       bt_read_data
);

  // word addresses (byte address bits 15:2)
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] KES_CONFIG_WORD = 6'h02;
  localparam logic [5:0] LINE_ENABLE_WORD = 6'h04;
  localparam logic [5:0] UPDATE_HOLD_WORD = 6'h05;
  localparam logic [5:0] HOLD_ACTIVE_WORD = 6'h06;
  localparam logic [5:0] LINE_BUSY_WORD = 6'h07;
  localparam logic [5:0] INJECT_LOW_WORD = 6'h08;
  localparam logic [5:0] INJECT_HIGH_WORD = 6'h09;
  localparam logic [5:0] SECDED_CORRECTED_WORD = 6'h0A;
  localparam logic [5:0] SECDED_DOUBLE_WORD = 6'h0B;
  localparam logic [5:0] RS_CORRECTED_WORD = 6'h0C;
  localparam logic [5:0] RS_UNCORRECTABLE_WORD = 6'h0D;
  localparam logic [5:0] LOST_CODEWORDS_WORD = 6'h0E;
  localparam logic [5:0] CONFIG_ERROR_WORD = 6'h0F;
  localparam logic [5:0] CHECK_ERROR_WORD = 6'h10;

  localparam logic [1:0] REGION_BASE_FIELD = 2'd0;
  localparam logic [1:0] REGION_SIZE_FIELD = 2'd1;
  localparam logic [1:0] INTERLEAVE_FIELD = 2'd2;
  localparam logic [1:0] CODEWORD_FIELD = 2'd3;

  // release 1.4 in bits 11:0
  localparam logic [31:0] BLOCK_ID = 32'hD0FEC140;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    DECODE,
    FINISH,
    TABLE,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    QUIET,
    RAISED,
    LOWERED,
    PENDING
  } status_t;

  state_t      state;
  status_t     status;
  status_t     status_next;
  logic        request_sync;
  logic        reset_ack_sync;
  logic        handshake_reset;
  logic        status_clear;
  logic        start;
  logic        finished;
  logic        overtaken;
  logic        effective;
  logic [13:0] held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic        write_strobe;
  logic        register_clock_enable;
  logic        register_clk;
  logic [15:0] line_busy;
  logic [31:0] inject_low;
  logic [6:0]  inject_high;

  logic [15:0] secded_corrected_count;
  logic [15:0] secded_double_count;
  logic [15:0] rs_corrected_count;
  logic [15:0] rs_uncorrectable_count;
  logic [15:0] lost_codeword_count;
  logic [15:0] config_error_flags;
  logic [15:0] check_error_flags;

  logic        global_space;
  logic        line_space;
  logic        table_space;
  logic [5:0]  global_word;
  logic [3:0]  line;
  logic [1:0]  field;
  logic        global_valid;
  logic        write_error;
  logic        read_clear;
  logic [31:0] read_value;

  logic        decoded_valid;
  logic        decoded_line_space;
  logic        decoded_table;
  logic [16:0] decoded_word;
  logic [3:0]  decoded_field;
  logic [3:0]  decoded_line;

  // request and reset status from pclk, not reset so that they show the live level
  bit_sync #(
    .WIDTH (2)
  ) u_apb_sync (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  ({request, core_reset_ack}),
    .data_out ({request_sync, reset_ack_sync})
  );

  assign handshake_reset = ~(reset_now_n & reset_n);

  // reset status, held until pclk has acknowledged it
  always_comb begin
    if (handshake_reset) begin
      if (((status == LOWERED) | (status == PENDING)) & reset_ack_sync) begin
        status_next = PENDING;
      end else begin
        status_next = RAISED;
      end
    end else begin
      case (status)
        QUIET: status_next = QUIET;
        RAISED: status_next = reset_ack_sync ? LOWERED : RAISED;
        LOWERED: status_next = reset_ack_sync ? LOWERED : QUIET;
        default: status_next = reset_ack_sync ? PENDING : RAISED;
      endcase
    end
  end

  // a reset that comes before pclk has seen the status fall waits in PENDING, so no rise is lost
  always_ff @(posedge clk_core) begin
    status <= status_next;
    core_in_reset <= status_next == RAISED;
  end

  // request handshake
  assign status_clear = (status == QUIET) | (status == LOWERED);
  assign start = (state == IDLE) & request_sync & ~acknowledge & status_clear;

  always_ff @(posedge clk_core) begin
    if (start) begin
      held_address <= request_address;
      held_write <= request_write;
      held_data <= request_data;
    end
  end

  // address decode
  assign global_space = held_address[13:6] == 8'h00;
  assign line_space = held_address[13:6] == 8'h01;
  assign table_space = held_address[13:12] == 2'b01;
  assign global_word = held_address[5:0];
  assign line = held_address[5:2];
  assign field = held_address[1:0];

  always_comb begin
    case (global_word)
      ID_WORD,
      STATUS_WORD,
      KES_CONFIG_WORD,
      LINE_ENABLE_WORD,
      UPDATE_HOLD_WORD,
      HOLD_ACTIVE_WORD,
      LINE_BUSY_WORD,
      INJECT_LOW_WORD,
      INJECT_HIGH_WORD,
      SECDED_CORRECTED_WORD,
      SECDED_DOUBLE_WORD,
      RS_CORRECTED_WORD,
      RS_UNCORRECTABLE_WORD,
      LOST_CODEWORDS_WORD,
      CONFIG_ERROR_WORD,
      CHECK_ERROR_WORD: global_valid = 1'b1;
      default: global_valid = 1'b0;
    endcase
  end

  // the address is decoded into flops in SELECT, so the read mux, the error
  // check and the counter clears in DECODE start from one-hot selects
  always_ff @(posedge clk_core) begin
    if (state == SELECT) begin
      decoded_valid <= (global_space & global_valid) | line_space | table_space;
      decoded_line_space <= line_space;
      decoded_table <= table_space;
      for (int word = 0; word < 17; word++) begin
        decoded_word[word] <= global_space & (global_word == 6'(word));
      end
      for (int index = 0; index < 4; index++) begin
        decoded_field[index] <= line_space & (field == 2'(index));
      end
      decoded_line <= line;
    end
  end

  // busy status, registered before it meets the read mux
  always_ff @(posedge clk_core) begin
    line_busy <= line_enable | front_line_busy | back_line_busy | di_line_busy;
  end

  always_comb begin
    write_error = 1'b0;
    if (!decoded_valid) begin
      write_error = 1'b1;
    end else if (held_write & decoded_line_space) begin
      write_error = line_busy[decoded_line];
    end else if (held_write & decoded_table) begin
      write_error = line_enable[held_address[11:8]] & ~hold_active[held_address[11:8]];
    end else if (held_write & decoded_word[LINE_ENABLE_WORD[4:0]]) begin
      write_error = |(held_data[15:0] & ~line_enable & line_busy);
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (decoded_word[ID_WORD[4:0]])
      read_value = read_value | BLOCK_ID;
    if (decoded_word[KES_CONFIG_WORD[4:0]])
      read_value[4:0] = read_value[4:0] | 5'(KES_PE_COUNT);
    if (decoded_word[LINE_ENABLE_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | line_enable;
    if (decoded_word[UPDATE_HOLD_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | update_hold;
    if (decoded_word[HOLD_ACTIVE_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | hold_active;
    if (decoded_word[LINE_BUSY_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | line_busy;
    if (decoded_word[INJECT_LOW_WORD[4:0]])
      read_value = read_value | inject_low;
    if (decoded_word[INJECT_HIGH_WORD[4:0]])
      read_value[6:0] = read_value[6:0] | inject_high;
    if (decoded_word[SECDED_CORRECTED_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | secded_corrected_count;
    if (decoded_word[SECDED_DOUBLE_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | secded_double_count;
    if (decoded_word[RS_CORRECTED_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | rs_corrected_count;
    if (decoded_word[RS_UNCORRECTABLE_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | rs_uncorrectable_count;
    if (decoded_word[LOST_CODEWORDS_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | lost_codeword_count;
    if (decoded_word[CONFIG_ERROR_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | config_error_flags;
    if (decoded_word[CHECK_ERROR_WORD[4:0]])
      read_value[15:0] = read_value[15:0] | check_error_flags;
    if (decoded_field[REGION_BASE_FIELD])
      read_value[11:0] = read_value[11:0] | region_base[decoded_line];
    if (decoded_field[REGION_SIZE_FIELD])
      read_value[12:0] = read_value[12:0] | region_size[decoded_line];
    if (decoded_field[INTERLEAVE_FIELD])
      read_value[15:0] = read_value[15:0] | {il_depth[decoded_line], il_block[decoded_line]};
    if (decoded_field[CODEWORD_FIELD])
      read_value[12:0] = read_value[12:0] | {cw_check_setting[decoded_line], cw_length_setting[decoded_line]};
  end

  assign read_clear = (state == DECODE) & ~held_write;

  // answers
  // A request that the synchronous reset overtakes, or that arrives while the
  // core counts as in reset, is answered here. It keeps its result when the
  // access has already taken effect (a read or a failed write decoded, or a
  // table access done), and is refused otherwise, so the answer always tells
  // whether the access took effect.
  assign finished = reset_n & request_sync & ((state == FINISH) | ((state == TABLE) & bt_done));
  assign overtaken = request_sync & ~acknowledge & (~reset_n | ((state == IDLE) & ~status_clear));
  assign effective = ((state == FINISH) & ~(held_write & ~response_error)) | ((state == TABLE) & bt_done);

  // access sequence
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      state <= IDLE;
      write_strobe <= 1'b0;
      bt_request <= 1'b0;
    end else begin
      write_strobe <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= DECODE;
        end
        DECODE: begin
          if (decoded_table & ~write_error) begin
            state <= TABLE;
            bt_request <= 1'b1;
          end else begin
            state <= FINISH;
            write_strobe <= held_write & ~write_error;
          end
        end
        FINISH: begin
          state <= DONE;
        end
        TABLE: begin
          if (bt_done) begin
            state <= DONE;
            bt_request <= 1'b0;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the answer is not reset, so it reaches pclk unchanged whatever the core reset does
  always_ff @(posedge clk_core) begin
    if (overtaken & ~effective) begin
      response_error <= 1'b1;
      response_data <= '0;
    end else if (reset_n & (state == DECODE)) begin
      response_error <= write_error;
      response_data <= (held_write | write_error) ? '0 : read_value;
    end else if ((state == TABLE) & bt_done) begin
      response_data <= held_write ? 32'b0 : bt_read_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (finished | overtaken) begin
      acknowledge <= 1'b1;
    end
  end

  // bit-table port
  assign bt_write = held_write;
  assign bt_word = held_address[11:0];
  assign bt_write_data = held_data;

  // written registers on their own gated clock
  assign register_clock_enable = write_strobe | ~reset_n;

  clock_gate u_register_gate (
    .clk         (clk_core),
    .enable      (register_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!reset_n) begin
      line_enable <= '0;
      update_hold <= '0;
      inject_low <= '0;
      inject_high <= '0;
    end else if (write_strobe & global_space) begin
      case (global_word)
        LINE_ENABLE_WORD: line_enable <= held_data[15:0];
        UPDATE_HOLD_WORD: update_hold <= held_data[15:0];
        INJECT_LOW_WORD: inject_low <= held_data;
        INJECT_HIGH_WORD: inject_high <= held_data[6:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge register_clk) begin
    for (int index = 0; index < 16; index++) begin
      if (!reset_n) begin
        region_base[index] <= '0;
        region_size[index] <= '0;
        il_block[index] <= 8'd1;
        il_depth[index] <= 8'd1;
        cw_length_setting[index] <= 8'd255;
        cw_check_setting[index] <= '0;
      end else if (write_strobe & line_space & (line == 4'(index))) begin
        case (field)
          REGION_BASE_FIELD: region_base[index] <= held_data[11:0];
          REGION_SIZE_FIELD: region_size[index] <= held_data[12:0];
          INTERLEAVE_FIELD: begin
            il_block[index] <= held_data[7:0];
            il_depth[index] <= held_data[15:8];
          end
          CODEWORD_FIELD: begin
            cw_length_setting[index] <= held_data[7:0];
            cw_check_setting[index] <= held_data[12:8];
          end
        endcase
      end
    end
  end

  assign inject_mask = {inject_high, inject_low};

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      inject_arm <= 1'b0;
    end else begin
      inject_arm <= write_strobe & global_space & (global_word == INJECT_HIGH_WORD) & held_data[31];
    end
  end

  // counters and flags, cleared when read
  function automatic logic [15:0] count_next(logic [15:0] count, logic event_pulse, logic clear);
    if (clear) begin
      return {15'b0, event_pulse};
    end else if (event_pulse & ~&count) begin
      return count + 16'd1;
    end else begin
      return count;
    end
  endfunction

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      secded_corrected_count <= '0;
      secded_double_count <= '0;
      rs_corrected_count <= '0;
      rs_uncorrectable_count <= '0;
      lost_codeword_count <= '0;
      config_error_flags <= '0;
      check_error_flags <= '0;
    end else begin
      secded_corrected_count <= count_next(secded_corrected_count, secded_fixed,
                                           read_clear & decoded_word[SECDED_CORRECTED_WORD[4:0]]);
      secded_double_count <= count_next(secded_double_count, secded_double,
                                        read_clear & decoded_word[SECDED_DOUBLE_WORD[4:0]]);
      rs_corrected_count <= count_next(rs_corrected_count, rs_corrected,
                                       read_clear & decoded_word[RS_CORRECTED_WORD[4:0]]);
      rs_uncorrectable_count <= count_next(rs_uncorrectable_count, rs_uncorrectable,
                                           read_clear & decoded_word[RS_UNCORRECTABLE_WORD[4:0]]);
      lost_codeword_count <= count_next(lost_codeword_count, lost_codeword,
                                        read_clear & decoded_word[LOST_CODEWORDS_WORD[4:0]]);
      if (read_clear & decoded_word[CONFIG_ERROR_WORD[4:0]]) begin
        config_error_flags <= config_error;
      end else begin
        config_error_flags <= config_error_flags | config_error;
      end
      if (read_clear & decoded_word[CHECK_ERROR_WORD[4:0]]) begin
        check_error_flags <= check_error;
      end else begin
        check_error_flags <= check_error_flags | check_error;
      end
    end
  end

endmodule
