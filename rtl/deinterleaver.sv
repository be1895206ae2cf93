module deinterleaver (
  input  logic              clk_core,
  input  logic              reset_n,
  input  logic              reset_now_n,

  input  logic              pk_valid,
  output logic              pk_ready,
  input  logic [7:0]        pk_byte,
  input  logic [3:0]        pk_line,
  input  logic              pk_has_byte,
  input  logic              pk_symbol_end,

  input  logic [15:0][11:0] region_base,
  input  logic [15:0][12:0] region_size,
  input  logic [15:0][7:0]  il_block,
  input  logic [15:0][7:0]  il_depth,
  input  logic [15:0][7:0]  cw_length_setting,
  input  logic [15:0][4:0]  cw_check_setting,
  input  logic [15:0]       line_enable,
  input  logic [15:0]       trellis_line_busy,
  input  logic [38:0]       inject_mask,
  input  logic              inject_arm,

  output logic              cw_valid,
  input  logic              cw_ready,
  output logic [7:0]        cw_byte,
  output logic [3:0]        cw_line,
  output logic              cw_first,
  output logic              cw_last,
  output logic [7:0]        cw_length,
  output logic [4:0]        cw_check,
  output logic              cw_bad,
  output logic              secded_fixed,
  output logic              secded_double,
  output logic [15:0]       di_line_busy
);

  localparam int OUT_DEPTH = 8;

  // word offset after moving a position forward by amount bytes
  function automatic logic [12:0] advance_word(
    input logic [12:0] word,
    input logic [1:0]  lane,
    input logic [7:0]  amount,
    input logic [12:0] size
  );
    logic [13:0] sum;
    logic [12:0] wrapped;
    sum = {1'b0, word} + {8'd0, amount[7:2]} + {13'd0, 1'(({1'b0, lane} + {1'b0, amount[1:0]}) >> 2)};
    wrapped = sum[12:0] - size;
    advance_word = sum >= {1'b0, size} ? wrapped : sum[12:0];
  endfunction

  // line enable edges
  logic [15:0] enable_seen;
  logic [15:0] line_start;
  logic [15:0] line_retire;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      enable_seen <= '0;
    else
      enable_seen <= line_enable;
  end

  assign line_start = line_enable & ~enable_seen;

  // codeword span, N + (D - 1)(I - 1), one line a cycle, the product in two halves
  logic [3:0]  sweep_line;
  logic [2:0]  sweep_valid;
  logic [3:0]  sweep_line_a;
  logic [3:0]  sweep_line_b;
  logic [7:0]  sweep_block_less;
  logic [7:0]  sweep_depth_less;
  logic [7:0]  sweep_length_a;
  logic [7:0]  sweep_length_b;
  logic [11:0] sweep_product_low;
  logic [11:0] sweep_product_high;
  logic [15:0] span [16];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      sweep_line <= '0;
      sweep_valid <= '0;
    end else begin
      sweep_line <= sweep_line + 4'd1;
      sweep_valid <= {sweep_valid[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk_core) begin
    sweep_line_a <= sweep_line;
    sweep_block_less <= il_block[sweep_line] - 8'd1;
    sweep_depth_less <= il_depth[sweep_line] - 8'd1;
    sweep_length_a <= cw_length_setting[sweep_line];
    sweep_line_b <= sweep_line_a;
    sweep_product_low <= sweep_block_less * sweep_depth_less[3:0];
    sweep_product_high <= sweep_block_less * sweep_depth_less[7:4];
    sweep_length_b <= sweep_length_a;
  end

  // a zero length never becomes readable
  always_ff @(posedge clk_core) begin
    for (int line = 0; line < 16; line++) begin
      if (!reset_n)
        span[line] <= '1;
      else if (sweep_valid[2] && sweep_line_b == 4'(line))
        span[line] <= sweep_length_b == 8'd0 ? '1 : {4'd0, sweep_product_low} + {sweep_product_high, 4'd0} + {8'd0, sweep_length_b};
    end
  end

  // per-line pointers
  logic [14:0] accepted_count [16];
  logic [14:0] written_count [16];
  logic [14:0] base_count [16];
  logic [12:0] base_word [16];
  logic [23:0] partial_word [16];
  logic [15:0] readable;

  always_ff @(posedge clk_core) begin
    for (int line = 0; line < 16; line++) begin
      if (!reset_n || line_start[line] || line_retire[line])
        readable[line] <= 1'b0;
      else
        readable[line] <= {1'b0, written_count[line] - base_count[line]} >= span[line];
    end
  end

  // packer input, two entries
  logic       head_valid;
  logic [7:0] head_byte;
  logic [3:0] head_line;
  logic       head_has_byte;
  logic       head_symbol_end;
  logic       spare_valid;
  logic [7:0] spare_byte;
  logic [3:0] spare_line;
  logic       spare_has_byte;
  logic       spare_symbol_end;
  logic       head_pop;
  logic       input_push;

  assign pk_ready = reset_now_n && reset_n && !spare_valid;
  assign input_push = pk_valid && pk_ready;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_pop) begin
      head_valid <= spare_valid || input_push;
      spare_valid <= 1'b0;
    end else if (head_valid) begin
      spare_valid <= spare_valid || input_push;
    end else begin
      head_valid <= input_push;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_pop && spare_valid) begin
      head_byte <= spare_byte;
      head_line <= spare_line;
      head_has_byte <= spare_has_byte;
      head_symbol_end <= spare_symbol_end;
    end else if (input_push && (head_pop || !head_valid)) begin
      head_byte <= pk_byte;
      head_line <= pk_line;
      head_has_byte <= pk_has_byte;
      head_symbol_end <= pk_symbol_end;
    end
    if (input_push && head_valid && !head_pop) begin
      spare_byte <= pk_byte;
      spare_line <= pk_line;
      spare_has_byte <= pk_has_byte;
      spare_symbol_end <= pk_symbol_end;
    end
  end

  // read side state seen by the writer
  logic        engine_active;
  logic [3:0]  engine_line;
  logic [12:0] engine_protect;
  logic        access_valid;
  logic [3:0]  access_line;
  logic [12:0] access_protect;
  logic        access_macro;
  logic        read_fire;
  logic [15:0] line_reading;
  logic [15:0] line_writing;

  // write buffer
  logic        encode_valid;
  logic        encode_free;
  logic        encode_move;
  logic [3:0]  encode_line;
  logic [11:0] encode_offset;
  logic [31:0] encode_data;
  logic [14:0] encode_count;
  logic [1:0]  slot_valid;
  logic        slot_macro [2];
  logic [10:0] slot_address [2];
  logic [38:0] slot_word [2];
  logic [3:0]  slot_line [2];
  logic [14:0] slot_count [2];
  logic        buffer_full;
  logic        commit;
  logic        commit_seen;
  logic [3:0]  commit_seen_line;

  // writer: region check, word assembly
  logic [14:0] head_accepted;
  logic [1:0]  head_lane;
  logic [12:0] head_size;
  logic [12:0] head_protect;
  logic [12:0] head_words_ahead;
  logic        head_full;
  logic        head_hold;
  logic        head_word_done;
  logic        head_emit;
  logic        head_stall;
  logic        head_accept;
  logic        head_write;
  logic [12:0] head_base_words;
  logic [13:0] head_offset_sum;
  logic [11:0] head_offset_wrapped;
  logic [11:0] head_offset;
  logic [31:0] head_data;

  assign head_accepted = accepted_count[head_line];
  assign head_lane = head_accepted[1:0];
  assign head_size = region_size[head_line];

  // oldest unread position of the line, read side first
  always_comb begin
    if (access_valid && access_line == head_line)
      head_protect = access_protect;
    else if (engine_active && engine_line == head_line)
      head_protect = engine_protect;
    else
      head_protect = base_count[head_line][14:2];
  end

  assign head_words_ahead = head_accepted[14:2] - head_protect;
  assign head_full = head_words_ahead >= head_size;
  assign head_hold = readable[head_line] || line_reading[head_line] || line_writing[head_line];

  assign head_word_done = head_has_byte ? head_lane == 2'd3 || head_symbol_end : head_symbol_end && head_lane != 2'd0;
  assign head_emit = head_word_done && !(head_has_byte && head_full);

  // a full region that no read or write of the line can free is too small, so its bytes are dropped
  assign head_stall = head_has_byte && head_full && head_hold || head_emit && !encode_free;
  assign head_pop = head_valid && !head_stall;
  assign head_accept = head_pop && head_has_byte && !head_full;
  assign head_write = head_pop && head_emit;

  assign head_base_words = head_accepted[14:2] - base_count[head_line][14:2];
  assign head_offset_sum = {1'b0, base_word[head_line]} + {1'b0, head_base_words};
  assign head_offset_wrapped = head_offset_sum[11:0] - head_size[11:0];
  assign head_offset = head_offset_sum >= {1'b0, head_size} ? head_offset_wrapped : head_offset_sum[11:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < 3 && 2'(lane) < head_lane)
        head_data[8 * lane +: 8] = partial_word[head_line][8 * (lane % 3) +: 8];
      else if (2'(lane) == head_lane && head_has_byte)
        head_data[8 * lane +: 8] = head_byte;
      else
        head_data[8 * lane +: 8] = 8'h00;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int line = 0; line < 16; line++) begin
      if (!reset_n || line_start[line] || line_retire[line])
        accepted_count[line] <= '0;
      else if (head_accept && head_line == 4'(line))
        accepted_count[line] <= head_accepted + 15'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int line = 0; line < 16; line++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (head_accept && head_line == 4'(line) && head_lane == 2'(lane))
          partial_word[line][8 * lane +: 8] <= head_byte;
      end
    end
  end

  // encode stage
  logic [11:0] encode_word;
  logic [6:0]  encode_check;
  logic [38:0] encode_codeword;
  logic        inject_armed;

  assign encode_move = encode_valid && !buffer_full;
  assign encode_free = !encode_valid || encode_move;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      encode_valid <= 1'b0;
    else if (encode_free)
      encode_valid <= head_write;
  end

  always_ff @(posedge clk_core) begin
    if (encode_free && head_write) begin
      encode_line <= head_line;
      encode_offset <= head_offset;
      encode_data <= head_data;
      encode_count <= head_accepted + 15'(head_has_byte);
    end
  end

  secded_encoder u_encoder (
    .data  (encode_data),
    .check (encode_check)
  );

  // an arming in the cycle that uses the mask arms the following word
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      inject_armed <= 1'b0;
    else if (inject_arm)
      inject_armed <= 1'b1;
    else if (encode_move)
      inject_armed <= 1'b0;
  end

  assign encode_word = region_base[encode_line] + encode_offset;
  assign encode_codeword = {encode_check, encode_data} ^ (inject_armed ? inject_mask : 39'd0);

  // write buffer, reads win unless it is full
  assign buffer_full = slot_valid[1];
  assign read_fire = access_valid && !(buffer_full && slot_macro[0] == access_macro);
  assign commit = slot_valid[0] && !(read_fire && slot_macro[0] == access_macro);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else if (commit) begin
      slot_valid[0] <= slot_valid[1] || encode_move;
      slot_valid[1] <= 1'b0;
    end else if (encode_move) begin
      slot_valid[0] <= 1'b1;
      slot_valid[1] <= slot_valid[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (encode_move && (commit || !slot_valid[0])) begin
      slot_macro[0] <= ^encode_word;
      slot_address[0] <= encode_word[11:1];
      slot_word[0] <= encode_codeword;
      slot_line[0] <= encode_line;
      slot_count[0] <= encode_count;
    end else if (commit) begin
      slot_macro[0] <= slot_macro[1];
      slot_address[0] <= slot_address[1];
      slot_word[0] <= slot_word[1];
      slot_line[0] <= slot_line[1];
      slot_count[0] <= slot_count[1];
    end
    if (encode_move && slot_valid[0] && !commit) begin
      slot_macro[1] <= ^encode_word;
      slot_address[1] <= encode_word[11:1];
      slot_word[1] <= encode_codeword;
      slot_line[1] <= encode_line;
      slot_count[1] <= encode_count;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int line = 0; line < 16; line++) begin
      if (!reset_n || line_start[line] || line_retire[line])
        written_count[line] <= '0;
      else if (commit && slot_line[0] == 4'(line))
        written_count[line] <= slot_count[0];
    end
  end

  // the readable flag lags a commit by one cycle
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      commit_seen <= 1'b0;
    else
      commit_seen <= commit;
  end

  always_ff @(posedge clk_core) begin
    commit_seen_line <= slot_line[0];
  end

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      line_writing[line] = encode_valid && encode_line == 4'(line)
                        || slot_valid[0] && slot_line[0] == 4'(line)
                        || slot_valid[1] && slot_line[1] == 4'(line)
                        || commit_seen && commit_seen_line == 4'(line);
    end
  end

  // round-robin choice of the next readable line
  logic [15:0] started_now;
  logic [15:0] started_last;
  logic [15:0] candidates;
  logic [31:0] rotated;
  logic [3:0]  candidate_offset;
  logic [3:0]  pick_pointer;
  logic        pick_valid;
  logic [3:0]  pick_line;
  logic        start;

  assign started_now = start ? 16'd1 << pick_line : 16'd0;
  assign candidates = readable & ~started_now & ~started_last;
  assign rotated = {candidates, candidates} >> pick_pointer;

  always_comb begin
    candidate_offset = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (rotated[position])
        candidate_offset = 4'(position);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      started_last <= '0;
      pick_valid <= 1'b0;
      pick_pointer <= '0;
    end else begin
      started_last <= started_now;
      pick_valid <= |candidates;
      if (start)
        pick_pointer <= pick_line + 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    pick_line <= pick_pointer + candidate_offset;
  end

  // codeword read engine
  logic [7:0]  engine_length;
  logic [4:0]  engine_check;
  logic [7:0]  engine_block;
  logic [7:0]  engine_depth;
  logic [11:0] engine_base;
  logic [12:0] engine_size;
  logic [7:0]  engine_index;
  logic [7:0]  engine_column;
  logic [7:0]  engine_covered;
  logic [14:0] engine_row_count;
  logic [12:0] row_word;
  logic [1:0]  row_lane;
  logic [12:0] cursor_word;
  logic [1:0]  cursor_lane;
  logic        engine_last;
  logic        row_end;
  logic        issue;
  logic [3:0]  outstanding;
  logic [8:0]  covered_sum;
  logic [7:0]  covered_next;
  logic [14:0] next_row_count;
  logic [12:0] next_cursor_word;
  logic [12:0] next_row_word;
  logic [14:0] pick_base_count;
  logic [12:0] pick_next_word;
  logic        access_free;

  assign engine_last = engine_index == engine_length - 8'd1;
  assign row_end = engine_column == engine_block - 8'd1;
  assign access_free = !access_valid || read_fire;
  assign issue = engine_active && access_free && outstanding < 4'(OUT_DEPTH);
  assign start = pick_valid && (!engine_active || issue && engine_last);

  assign covered_sum = {1'b0, engine_covered} + {1'b0, engine_depth};
  assign covered_next = covered_sum >= {1'b0, engine_block} ? engine_block : covered_sum[7:0];
  assign next_row_count = engine_row_count + {7'd0, engine_block};
  assign next_cursor_word = advance_word(cursor_word, cursor_lane, engine_depth, engine_size);
  assign next_row_word = advance_word(row_word, row_lane, engine_block, engine_size);

  assign pick_base_count = base_count[pick_line];
  assign pick_next_word = advance_word(base_word[pick_line], pick_base_count[1:0], cw_length_setting[pick_line],
                                       region_size[pick_line]);

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      engine_active <= 1'b0;
    else if (start)
      engine_active <= 1'b1;
    else if (issue && engine_last)
      engine_active <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      engine_line <= pick_line;
      engine_length <= cw_length_setting[pick_line];
      engine_check <= cw_check_setting[pick_line];
      engine_block <= il_block[pick_line];
      engine_depth <= il_depth[pick_line];
      engine_base <= region_base[pick_line];
      engine_size <= region_size[pick_line];
      engine_index <= '0;
      engine_column <= '0;
      engine_covered <= '0;
      engine_row_count <= pick_base_count;
      engine_protect <= pick_base_count[14:2];
      row_word <= base_word[pick_line];
      row_lane <= pick_base_count[1:0];
      cursor_word <= base_word[pick_line];
      cursor_lane <= pick_base_count[1:0];
    end else if (issue) begin
      engine_index <= engine_index + 8'd1;
      if (row_end) begin
        engine_column <= '0;
        engine_covered <= '0;
        engine_row_count <= next_row_count;
        engine_protect <= next_row_count[14:2];
        row_word <= next_row_word;
        row_lane <= row_lane + engine_block[1:0];
        cursor_word <= next_row_word;
        cursor_lane <= row_lane + engine_block[1:0];
      end else begin
        engine_column <= engine_column + 8'd1;
        engine_covered <= covered_next;
        engine_protect <= engine_row_count[14:2] + (({11'd0, engine_row_count[1:0]} + {5'd0, covered_next}) >> 2);
        cursor_word <= next_cursor_word;
        cursor_lane <= cursor_lane + engine_depth[1:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int line = 0; line < 16; line++) begin
      if (!reset_n || line_start[line] || line_retire[line]) begin
        base_count[line] <= '0;
        base_word[line] <= '0;
      end else if (start && pick_line == 4'(line)) begin
        base_count[line] <= pick_base_count + {7'd0, cw_length_setting[line]};
        base_word[line] <= pick_next_word;
      end
    end
  end

  // access stage
  logic [11:0] issue_word;
  logic [10:0] access_address;
  logic [1:0]  access_lane;
  logic        access_first;
  logic        access_last;
  logic [7:0]  access_length;
  logic [4:0]  access_check;

  assign issue_word = engine_base + cursor_word[11:0];

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      access_valid <= 1'b0;
    else if (access_free)
      access_valid <= issue;
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      access_macro <= ^issue_word;
      access_address <= issue_word[11:1];
      access_lane <= cursor_lane;
      access_line <= engine_line;
      access_first <= engine_index == 8'd0;
      access_last <= engine_last;
      access_length <= engine_length;
      access_check <= engine_check;
      access_protect <= engine_protect;
    end
  end

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      line_reading[line] = engine_active && engine_line == 4'(line) || access_valid && access_line == 4'(line);
    end
  end

  // macros
  logic [38:0] read_data [2];

  for (genvar macro = 0; macro < 2; macro++) begin : g_ram
    logic read_here;
    logic write_here;

    assign read_here = read_fire && access_macro == 1'(macro);
    assign write_here = commit && slot_macro[0] == 1'(macro);

    deinterleave_ram u_ram (
      .clk        (clk_core),
      .enable     (reset_now_n && (read_here || write_here)),
      .write      (write_here),
      .address    (write_here ? slot_address[0] : access_address),
      .write_data (slot_word[0]),
      .read_data  (read_data[macro])
    );
  end

  // read data stages
  logic        meta_valid;
  logic        meta_macro;
  logic [1:0]  meta_lane;
  logic [3:0]  meta_line;
  logic        meta_first;
  logic        meta_last;
  logic [7:0]  meta_length;
  logic [4:0]  meta_check;
  logic        fetch_valid;
  logic [38:0] fetch_word;
  logic [1:0]  fetch_lane;
  logic [3:0]  fetch_line;
  logic        fetch_first;
  logic        fetch_last;
  logic [7:0]  fetch_length;
  logic [4:0]  fetch_check;
  logic [31:0] fetch_data;
  logic        fetch_single;
  logic        fetch_double;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      meta_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      meta_valid <= read_fire;
      fetch_valid <= meta_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_fire) begin
      meta_macro <= access_macro;
      meta_lane <= access_lane;
      meta_line <= access_line;
      meta_first <= access_first;
      meta_last <= access_last;
      meta_length <= access_length;
      meta_check <= access_check;
    end
    if (meta_valid) begin
      fetch_word <= read_data[meta_macro];
      fetch_lane <= meta_lane;
      fetch_line <= meta_line;
      fetch_first <= meta_first;
      fetch_last <= meta_last;
      fetch_length <= meta_length;
      fetch_check <= meta_check;
    end
  end

  secded_decoder u_decoder (
    .word         (fetch_word),
    .data         (fetch_data),
    .single_error (fetch_single),
    .double_error (fetch_double)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      secded_fixed <= 1'b0;
      secded_double <= 1'b0;
    end else begin
      secded_fixed <= fetch_valid && fetch_single;
      secded_double <= fetch_valid && fetch_double;
    end
  end

  // output queue, every issued read has a slot
  logic [2:0]  out_write_pointer;
  logic [2:0]  out_read_pointer;
  logic [3:0]  out_count;
  logic [7:0]  out_byte [OUT_DEPTH];
  logic [3:0]  out_line [OUT_DEPTH];
  logic        out_first [OUT_DEPTH];
  logic        out_last [OUT_DEPTH];
  logic [7:0]  out_length [OUT_DEPTH];
  logic [4:0]  out_check [OUT_DEPTH];
  logic        out_bad [OUT_DEPTH];
  logic        out_pop;

  assign cw_valid = reset_now_n && out_count != 4'd0;
  assign out_pop = cw_valid && cw_ready;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_write_pointer <= '0;
      out_read_pointer <= '0;
      out_count <= '0;
      outstanding <= '0;
    end else begin
      if (fetch_valid)
        out_write_pointer <= out_write_pointer + 3'd1;
      if (out_pop)
        out_read_pointer <= out_read_pointer + 3'd1;
      out_count <= out_count + 4'(fetch_valid) - 4'(out_pop);
      outstanding <= outstanding + 4'(issue) - 4'(out_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < OUT_DEPTH; entry++) begin
      if (!reset_n) begin
        out_line[entry] <= '0;
        out_first[entry] <= 1'b0;
        out_last[entry] <= 1'b0;
      end else if (fetch_valid && out_write_pointer == 3'(entry)) begin
        out_line[entry] <= fetch_line;
        out_first[entry] <= fetch_first;
        out_last[entry] <= fetch_last;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < OUT_DEPTH; entry++) begin
      if (fetch_valid && out_write_pointer == 3'(entry)) begin
        out_byte[entry] <= fetch_data[8 * fetch_lane +: 8];
        out_length[entry] <= fetch_length;
        out_check[entry] <= fetch_check;
        out_bad[entry] <= fetch_double;
      end
    end
  end

  assign cw_byte = out_byte[out_read_pointer];
  assign cw_line = out_line[out_read_pointer];
  assign cw_first = out_first[out_read_pointer];
  assign cw_last = out_last[out_read_pointer];
  assign cw_length = out_length[out_read_pointer];
  assign cw_check = out_check[out_read_pointer];
  assign cw_bad = out_bad[out_read_pointer];

  // line busy
  logic [15:0] line_waiting;
  logic [15:0] line_queued;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      line_waiting[line] = head_valid && head_line == 4'(line) || spare_valid && spare_line == 4'(line);
      line_queued[line] = line_waiting[line]
                       || meta_valid && meta_line == 4'(line)
                       || fetch_valid && fetch_line == 4'(line);
      for (int entry = 0; entry < OUT_DEPTH; entry++) begin
        if (3'(entry - int'(out_read_pointer)) < out_count[2:0] || out_count[3])
          line_queued[line] = line_queued[line] || out_line[entry] == 4'(line);
      end
    end
  end

  // a drained, disabled line drops its incomplete codeword, so that new settings can't make the old bytes readable
  assign line_retire = ~line_enable & ~enable_seen & ~trellis_line_busy
                     & ~readable & ~line_reading & ~line_writing & ~line_waiting;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      di_line_busy <= '0;
    else
      di_line_busy <= readable | line_reading | line_writing | line_queued;
  end

endmodule
