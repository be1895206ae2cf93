module rs_decoder #(
  parameter int KES_PE_COUNT = 17
) (
  input  logic       clk_core,
  input  logic       reset_n,
  input  logic       reset_now_n,
  input  logic       test_enable,
  input  logic       cw_valid,
  output logic       cw_ready,
  input  logic [7:0] cw_byte,
  input  logic [3:0] cw_line,
  input  logic       cw_first,
  input  logic       cw_last,
  input  logic [7:0] cw_length,
  input  logic [4:0] cw_check,
  input  logic       cw_bad,
  output logic       ob_valid,
  input  logic       ob_ready,
  output logic [7:0] ob_byte,
  output logic [3:0] ob_line,
  output logic       ob_last,
  output logic       ob_uncorrectable,
  output logic       rs_corrected,
  output logic       rs_uncorrectable
);

  localparam int STACKS = 3;
  localparam int OUT_DEPTH = 4;

  typedef struct packed {
    logic [3:0] line;
    logic [7:0] length;
    logic [4:0] check;
    logic       bad;
    logic [9:0] base;
  } codeword_info_t;

  logic accept;
  logic syndrome_pending;
  logic kes_load;
  logic chien_start;
  logic d_start;
  logic d_issue;
  logic d_last_issue;

  // arrival
  logic [7:0]     arrival_count;
  logic [7:0]     arrival_index;
  logic [9:0]     write_pointer;
  logic [10:0]    bytes_used;
  logic [3:0]     arrival_line;
  logic [4:0]     arrival_check;
  logic [9:0]     arrival_base;
  logic           arrival_bad;
  codeword_info_t arrival_info;

  // the length is counted, so cw_length is not needed
  logic unused_length;
  assign unused_length = ^cw_length;

  assign cw_ready = reset_now_n && (!syndrome_pending || kes_load) && !bytes_used[10];
  assign accept = cw_valid && cw_ready;
  assign arrival_index = cw_first ? 8'd0 : arrival_count;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      syndrome_pending <= 1'b0;
      write_pointer <= 10'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (accept && cw_last) begin
        syndrome_pending <= 1'b1;
      end else if (kes_load) begin
        syndrome_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      arrival_count <= arrival_index + 8'd1;
      if (cw_first) begin
        arrival_line <= cw_line;
        arrival_check <= cw_check;
        arrival_base <= write_pointer;
        arrival_bad <= cw_bad;
      end else if (cw_bad) begin
        arrival_bad <= 1'b1;
      end
    end
  end

  assign arrival_info = '{line: arrival_line, length: arrival_count, check: arrival_check, bad: arrival_bad, base: arrival_base};

  // codeword buffer, write registered
  logic       write_valid;
  logic [6:0] write_address;
  logic [2:0] write_lane;
  logic [7:0] write_byte;
  logic [63:0] write_mask;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      write_address <= write_pointer[9:3];
      write_lane <= write_pointer[2:0];
      write_byte <= cw_byte;
    end
  end

  // a shift rather than a part-select write, for the reason given in bit_table
  assign write_mask = 64'hFF << (8 * write_lane);

  logic [6:0]  read_address;
  logic [63:0] read_data;

  two_port_ram_128x64 u_buffer (
    .clk           (clk_core),
    .read_enable   (d_issue && reset_now_n),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_valid && reset_now_n),
    .write_address (write_address),
    .write_data    ({8{write_byte}}),
    .write_mask    (write_mask)
  );

  // syndromes
  logic [127:0] syndromes;

  rs_syndrome u_syndrome (
    .clk_core    (clk_core),
    .byte_enable (accept),
    .byte_first  (cw_first),
    .byte_value  (cw_byte),
    .syndromes   (syndromes)
  );

  // key equation
  logic           kes_full;
  logic           kes_busy;
  logic           kes_done;
  logic           kes_clock;
  codeword_info_t kes_info;
  logic [71:0]    locator;
  logic [127:0]   auxiliary;
  logic [7:0]     locator_scale;
  logic [4:0]     locator_length;
  logic           locator_overflow;

  assign kes_done = kes_full && !kes_busy;
  assign kes_load = syndrome_pending && (!kes_full || chien_start);

  clock_gate u_kes_gate (
    .clk         (clk_core),
    .enable      (kes_load || kes_busy || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (kes_clock)
  );

  rs_kes #(
    .KES_PE_COUNT (KES_PE_COUNT)
  ) u_kes (
    .clk              (kes_clock),
    .reset_n          (reset_n),
    .start            (kes_load),
    .syndromes        (syndromes),
    .check_count      (arrival_check),
    .busy             (kes_busy),
    .locator          (locator),
    .auxiliary        (auxiliary),
    .locator_scale    (locator_scale),
    .locator_length   (locator_length),
    .locator_overflow (locator_overflow)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      kes_full <= 1'b0;
    end else if (kes_load) begin
      kes_full <= 1'b1;
    end else if (chien_start) begin
      kes_full <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (kes_load) begin
      kes_info <= arrival_info;
    end
  end

  // error search
  logic           chien_scanning;
  logic           chien_scan_last;
  logic           chien_active;
  logic           chien_finishing;
  logic [1:0]     chien_finishing_stack;
  logic [2:0]     stack_failed;
  logic [2:0]     stack_corrects;
  logic           chien_clock;
  logic [1:0]     fill_stack;
  logic [1:0]     stacks_used;
  logic [2:0]     stack_ready;
  codeword_info_t stack_info [STACKS];

  logic       read_valid;
  logic       read_last;
  logic [2:0] read_lane;
  logic [7:0] read_position;
  logic [1:0] read_stack;
  logic [3:0] read_line;
  logic       read_uncorrectable;
  logic [7:0] raw_byte;
  logic [7:0] corrected_byte;

  assign chien_start = kes_done && (!chien_scanning || chien_scan_last) && stacks_used != 2'd3;

  clock_gate u_chien_gate (
    .clk         (clk_core),
    .enable      (chien_start || chien_active || read_valid || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (chien_clock)
  );

  assign raw_byte = read_data[8*read_lane +: 8];

  rs_chien_forney u_chien (
    .clk              (chien_clock),
    .reset_n          (reset_n),
    .start            (chien_start),
    .start_stack      (fill_stack),
    .start_length     (kes_info.length),
    .start_capacity   (kes_info.check[4:1]),
    .locator          (locator),
    .auxiliary        (auxiliary),
    .locator_scale    (locator_scale),
    .locator_length   (locator_length),
    .locator_overflow (locator_overflow),
    .scanning         (chien_scanning),
    .scan_last        (chien_scan_last),
    .active           (chien_active),
    .finishing        (chien_finishing),
    .finishing_stack  (chien_finishing_stack),
    .stack_failed     (stack_failed),
    .stack_corrects   (stack_corrects),
    .correct_enable   (read_valid),
    .correct_apply    (!read_uncorrectable),
    .correct_stack    (read_stack),
    .correct_position (read_position),
    .raw_byte         (raw_byte),
    .corrected_byte   (corrected_byte)
  );

  // stack bookkeeping
  logic [1:0] next_output_stack;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      fill_stack <= 2'd0;
      stacks_used <= 2'd0;
      stack_ready <= '0;
    end else begin
      if (chien_start) begin
        fill_stack <= (fill_stack == 2'(STACKS - 1)) ? 2'd0 : fill_stack + 2'd1;
      end
      if (chien_start && !(read_valid && read_last)) begin
        stacks_used <= stacks_used + 2'd1;
      end else if (!chien_start && read_valid && read_last) begin
        stacks_used <= stacks_used - 2'd1;
      end
      for (int s = 0; s < STACKS; s++) begin
        if (chien_finishing && chien_finishing_stack == 2'(s)) begin
          stack_ready[s] <= 1'b1;
        end else if (d_start && next_output_stack == 2'(s)) begin
          stack_ready[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (chien_start) begin
      stack_info[fill_stack] <= kes_info;
    end
  end

  // output pass
  logic           d_running;
  logic [1:0]     d_stack;
  logic [7:0]     d_index;
  logic [7:0]     d_end;
  logic [7:0]     d_top;
  logic [9:0]     d_base;
  logic [7:0]     d_length;
  logic [9:0]     d_address;
  logic           d_uncorrectable;
  logic [3:0]     d_line;
  logic [2:0]     out_count;
  codeword_info_t start_info;
  logic           start_uncorrectable;

  assign start_info = stack_info[next_output_stack];
  assign start_uncorrectable = start_info.bad || stack_failed[next_output_stack];
  assign d_issue = d_running && (out_count + {2'b00, read_valid}) < 3'(OUT_DEPTH);
  assign d_last_issue = d_issue && d_index == d_end;
  assign d_start = stack_ready[next_output_stack] && (!d_running || d_last_issue);
  assign d_address = d_base + {2'b00, d_index};
  assign read_address = d_address[9:3];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      d_running <= 1'b0;
      next_output_stack <= 2'd0;
      rs_corrected <= 1'b0;
      rs_uncorrectable <= 1'b0;
    end else begin
      rs_corrected <= d_start && !start_uncorrectable && stack_corrects[next_output_stack];
      rs_uncorrectable <= d_start && start_uncorrectable;
      if (d_start) begin
        d_running <= 1'b1;
        next_output_stack <= (next_output_stack == 2'(STACKS - 1)) ? 2'd0 : next_output_stack + 2'd1;
      end else if (d_last_issue) begin
        d_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (d_start) begin
      d_stack <= next_output_stack;
      d_index <= 8'd0;
      d_end <= start_info.length - {3'd0, start_info.check} - 8'd1;
      d_top <= start_info.length - 8'd1;
      d_base <= start_info.base;
      d_length <= start_info.length;
      d_uncorrectable <= start_uncorrectable;
      d_line <= start_info.line;
    end else if (d_issue) begin
      d_index <= d_index + 8'd1;
    end
  end

  // buffer occupancy, a codeword is released whole after its last read
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      bytes_used <= 11'd0;
    end else begin
      bytes_used <= bytes_used + {10'd0, accept} - (d_last_issue ? {3'd0, d_length} : 11'd0);
    end
  end

  // read data stage
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= d_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (d_issue) begin
      read_last <= d_last_issue;
      read_lane <= d_address[2:0];
      read_position <= d_top - d_index;
      read_stack <= d_stack;
      read_line <= d_line;
      read_uncorrectable <= d_uncorrectable;
    end
  end

  // output queue
  logic [13:0] out_entry [OUT_DEPTH];
  logic [1:0]  out_write;
  logic [1:0]  out_read;
  logic        out_pop;

  assign ob_valid = reset_now_n && out_count != 3'd0;
  assign out_pop = ob_valid && ob_ready;
  assign {ob_line, ob_uncorrectable, ob_last, ob_byte} = out_entry[out_read];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_write <= 2'd0;
      out_read <= 2'd0;
      out_count <= 3'd0;
    end else begin
      if (read_valid) begin
        out_write <= out_write + 2'd1;
      end
      if (out_pop) begin
        out_read <= out_read + 2'd1;
      end
      out_count <= out_count + {2'b00, read_valid} - {2'b00, out_pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_valid) begin
      out_entry[out_write] <= {read_line, read_uncorrectable, read_last, read_uncorrectable ? raw_byte : corrected_byte};
    end
  end

endmodule
