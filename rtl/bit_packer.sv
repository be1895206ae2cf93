module bit_packer (
  input  logic        clk_core,
  input  logic        clk_trellis,
  input  logic        advance,
  input  logic        reset_n,
  input  logic        reset_now_n,
  input  logic [7:0]  step_count,
  input  logic        entry_flush,
  input  logic [3:0]  entry_line,
  input  logic [39:0] forward_word,
  input  logic [15:0] line_enable,
  output logic        pack_room,
  output logic        back_busy,
  output logic [15:0] back_line_busy,
  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [7:0]  pk_byte,
  output logic [3:0]  pk_line,
  output logic        pk_has_byte,
  output logic        pk_symbol_end
);

  // a step's bytes enter the FIFO this many advances after the step entered trellis_back
  localparam logic [7:0] EXIT_DELAY = 8'd162;
  localparam int DEPTH = 32;

  logic [2:0]  warm_blocks;
  logic        read_valid;
  logic        held_valid;
  logic [39:0] held_word;

  logic [6:0]  residue_bits [16];
  logic [2:0]  residue_count [16];
  logic [15:0] line_enable_last;

  logic [13:0] fifo [DEPTH];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  occupancy;
  logic        pop;

  logic [15:0] step_pending;
  logic [7:0]  step_index [16];
  logic [15:0] fifo_pending;
  logic [5:0]  fifo_last [16];

  // forward reads are valid from block 5 after reset
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      warm_blocks <= '0;
      read_valid <= 1'b0;
      held_valid <= 1'b0;
    end
    else if (advance) begin
      if (step_count[4:0] == 5'd31 && warm_blocks != 3'd5)
        warm_blocks <= warm_blocks + 3'd1;
      read_valid <= warm_blocks == 3'd5;
      held_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_trellis) begin
    held_word <= forward_word;
  end

  // join the line's residue and the step's bits
  logic        step_real;
  logic [28:0] step_bits;
  logic [4:0]  step_bit_count;
  logic [3:0]  step_line;
  logic        step_end;
  logic [35:0] joined;
  logic [5:0]  total;
  logic [2:0]  byte_count;
  logic [2:0]  entries;
  logic        push;

  assign step_bits = held_word[28:0];
  assign step_bit_count = held_word[33:29];
  assign step_line = held_word[37:34];
  assign step_end = held_word[38];
  assign step_real = held_valid & held_word[39];
  assign joined = 36'(residue_bits[step_line]) | (36'(step_bits) << residue_count[step_line]);
  assign total = 6'(residue_count[step_line]) + 6'(step_bit_count);
  assign byte_count = total[5:3];
  assign entries = byte_count + 3'((step_end && byte_count == 3'd0) ? 1 : 0);
  assign push = advance & step_real;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      line_enable_last <= '0;
      for (int line = 0; line < 16; line++) begin
        residue_bits[line] <= '0;
        residue_count[line] <= '0;
      end
    end
    else begin
      line_enable_last <= line_enable;
      for (int line = 0; line < 16; line++) begin
        // a line that is enabled again starts with no residue
        if (line_enable[line] & ~line_enable_last[line]) begin
          residue_bits[line] <= '0;
          residue_count[line] <= '0;
        end
        else if (push && step_line == 4'(line)) begin
          residue_bits[line] <= 7'(joined >> {byte_count, 3'd0});
          residue_count[line] <= total[2:0];
        end
      end
    end
  end

  // byte FIFO, up to four entries a step
  assign occupancy = write_pointer - read_pointer;
  assign pk_valid = reset_now_n & (occupancy != 6'd0);
  assign pop = pk_valid & pk_ready;
  assign {pk_symbol_end, pk_has_byte, pk_line, pk_byte} = fifo[read_pointer[4:0]];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 6'(entries);
      if (pop)
        read_pointer <= read_pointer + 6'd1;
    end
  end

  // written only on an advance, so the trellis clock stands in for advance in the enables
  always_ff @(posedge clk_trellis) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      logic [4:0] position;
      logic       has_byte;
      position = 5'(slot) - write_pointer[4:0];
      has_byte = position < 5'(byte_count);
      if (step_real && position < 5'(entries))
        fifo[slot] <= {step_end && position == 5'(entries) - 5'd1, has_byte, step_line, has_byte ? joined[8 * position[1:0] +: 8] : 8'd0};
    end
  end

  // room for the two steps between the forward read and the FIFO and two more, registered for tone_ready
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      pack_room <= 1'b1;
    else
      pack_room <= occupancy <= 6'(DEPTH - 16);
  end

  // line busy from entry until the last FIFO entry of its last step is taken
  logic [7:0] exit_index;
  assign exit_index = step_count - EXIT_DELAY;

  always_ff @(posedge clk_trellis) begin
    if (!reset_n) begin
      step_pending <= '0;
    end
    else begin
      for (int line = 0; line < 16; line++) begin
        if (!entry_flush && entry_line == 4'(line))
          step_pending[line] <= 1'b1;
        else if (step_index[line] == exit_index)
          step_pending[line] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      fifo_pending <= '0;
    end
    else begin
      for (int line = 0; line < 16; line++) begin
        if (push && entries != 3'd0 && step_line == 4'(line))
          fifo_pending[line] <= 1'b1;
        else if (pop && fifo_last[line] == read_pointer)
          fifo_pending[line] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_trellis) begin
    for (int line = 0; line < 16; line++) begin
      if (!entry_flush && entry_line == 4'(line))
        step_index[line] <= step_count;
      if (step_real && entries != 3'd0 && step_line == 4'(line))
        fifo_last[line] <= write_pointer + 6'(entries) - 6'd1;
    end
  end

  assign back_line_busy = step_pending | fifo_pending;
  assign back_busy = (|step_pending) | (occupancy != 6'd0);

endmodule
