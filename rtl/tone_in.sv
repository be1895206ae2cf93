module tone_in (
    input  logic        clk_core,
    input  logic        clk_trellis,
    input  logic        reset_n,
    input  logic        reset_now_n,
    input  logic        tone_valid,
    output logic        tone_ready,
    input  logic [63:0] tone_data,
    input  logic [3:0]  tone_line,
    input  logic [9:0]  tone_pair,
    input  logic        tone_last,
    input  logic [15:0] line_enable,
    input  logic [15:0] update_hold,
    input  logic        pack_room,
    input  logic        back_busy,
    input  logic        front_busy,
    input  logic        table_busy,
    input  logic [7:0]  sizes,
    output logic        lookup,
    output logic        table_read,
    output logic [7:0]  lookup_address,
    output logic [5:0]  lookup_entry,
    output logic        advance,
    output logic        closing,
    output logic [63:0] entry_point,
    output logic [7:0]  entry_tags,
    output logic [15:0] active_lines,
    output logic [15:0] hold_active,
    output logic [15:0] config_error,
    output logic [15:0] check_error
);

    localparam logic [7:0] FLUSH_TAGS = 8'h80;

    function automatic logic [13:0] saturate(input logic signed [15:0] value);
        if (value > 16'sd8191) begin
            return 14'h1fff;
        end else if (value < -16'sd8191) begin
            return 14'h2001;
        end else begin
            return value[13:0];
        end
    endfunction

    logic        running;
    logic        accept;
    logic        slice_valid;
    logic [63:0] slice_data;
    logic [3:0]  slice_line;
    logic [9:0]  slice_pair;
    logic        slice_last;
    logic        stale;
    logic        in_progress;
    logic        symbol_enabled;
    logic [3:0]  symbol_line;
    logic [9:0]  next_pair;
    logic        start_pending;
    logic        starting;
    logic        out_of_order;
    logic        held;
    logic        enabled;
    logic        size_fault;
    logic        consume;
    logic        launch;
    logic        relookup;
    logic        flush;
    logic [15:0] slice_line_bit;
    logic [15:0] symbol_line_bit;
    logic [15:0] hold_seen;
    logic        in_progress_next;
    logic        slice_valid_next;
    logic [3:0]  slice_line_next;
    logic [9:0]  slice_pair_next;
    logic [3:0]  symbol_line_next;
    logic [9:0]  next_pair_next;

    assign running = reset_now_n && reset_n;

    // input handshake
    // tone_ready is an AND of registers, because the port leaves only half the
    // cycle. The input register loads whenever tone_ready is high, since it is
    // then either empty or emptied in the same cycle.
    assign tone_ready = running && pack_room && !table_busy && !held && !stale;
    assign accept = tone_valid && tone_ready;

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            slice_valid <= 1'b0;
            slice_data <= '0;
            slice_line <= '0;
            slice_pair <= '0;
            slice_last <= 1'b0;
        end else begin
            slice_valid <= slice_valid_next;
            if (tone_ready) begin
                slice_data <= tone_data;
                slice_line <= tone_line;
                slice_pair <= tone_pair;
                slice_last <= tone_last;
            end
        end
    end

    // order, enable and hold checks
    assign slice_line_bit = 16'd1 << slice_line;
    assign symbol_line_bit = 16'd1 << symbol_line;
    assign starting = !in_progress;
    assign enabled = starting ? line_enable[slice_line] : symbol_enabled;
    // the first tone of pair 0 may be the zero entry that starts the trellis
    assign size_fault = (sizes[3:0] == 4'd1) || (sizes[3:0] == 4'd0 && slice_pair != 10'd0) || (sizes[7:4] < 4'd2);
    assign consume = running && slice_valid && pack_room && !held && !stale;
    assign launch = consume && !out_of_order && enabled && !size_fault;

    assign in_progress_next = consume ? !out_of_order && !slice_last : in_progress;

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            in_progress <= 1'b0;
            symbol_enabled <= 1'b0;
            symbol_line <= '0;
            next_pair <= '0;
            start_pending <= 1'b0;
        end else if (consume && out_of_order) begin
            in_progress <= in_progress_next;
            start_pending <= 1'b0;
        end else if (consume) begin
            in_progress <= in_progress_next;
            next_pair <= slice_pair + 10'd1;
            start_pending <= !slice_last && !launch && (starting || start_pending);
            if (starting) begin
                symbol_enabled <= line_enable[slice_line];
                symbol_line <= slice_line;
            end
        end
    end

    // order and hold of the next cycle's input register
    // Both are registered so that the clock-gate enable and tone_ready start at
    // flops. The hold takes effect one cycle after update_hold changes, in held
    // and in hold_active alike, so HOLD_ACTIVE never shows before pairs wait.
    assign slice_valid_next = accept || (slice_valid && !consume);
    assign slice_line_next = tone_ready ? tone_line : slice_line;
    assign slice_pair_next = tone_ready ? tone_pair : slice_pair;
    assign symbol_line_next = (consume && !out_of_order && starting) ? slice_line : symbol_line;
    assign next_pair_next = (consume && !out_of_order) ? slice_pair + 10'd1 : next_pair;

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            hold_seen <= '0;
            held <= 1'b0;
            out_of_order <= 1'b0;
        end else begin
            hold_seen <= update_hold;
            held <= slice_valid_next && !in_progress_next && slice_pair_next == 10'd0 && update_hold[slice_line_next];
            if (in_progress_next) begin
                out_of_order <= (slice_line_next != symbol_line_next) || (slice_pair_next != next_pair_next);
            end else begin
                out_of_order <= slice_pair_next != 10'd0;
            end
        end
    end

    assign active_lines = (in_progress && symbol_enabled) ? symbol_line_bit : 16'd0;

    // a held pair was looked up before the table rewrite, so it is looked up again
    assign relookup = running && stale && !held && !table_busy;
    assign lookup = accept || relookup;

    // the table's enable sees the same lookup without reset_now_n, which falls
    // with the pin at any point of the cycle
    assign table_read = reset_n && !table_busy && !held && !stale && tone_valid && pack_room
                        || reset_n && stale && !held && !table_busy;
    assign lookup_address = relookup ? {slice_line, slice_pair[9:6]} : {tone_line, tone_pair[9:6]};
    assign lookup_entry = slice_pair[5:0];

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            stale <= 1'b0;
        end else begin
            stale <= held || (stale && !relookup);
        end
    end

    // status and error pulses
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            hold_active <= '0;
            check_error <= '0;
            config_error <= '0;
        end else begin
            hold_active <= hold_seen & ~(in_progress ? symbol_line_bit : 16'd0);
            check_error <= (consume && out_of_order) ? slice_line_bit : 16'd0;
            config_error <= (consume && !out_of_order && enabled && size_fault) ? slice_line_bit : 16'd0;
        end
    end

    // flush steps only between symbols
    assign flush = running && pack_room && !launch && !(in_progress && symbol_enabled) && (!entry_tags[7] || front_busy || back_busy);

    // the gated clock runs during reset so that the trellis registers see it
    assign advance = !reset_n || launch || flush;
    assign closing = launch && slice_last && !starting;

    always_ff @(posedge clk_trellis) begin
        if (!reset_n || !launch) begin
            entry_tags <= FLUSH_TAGS;
            entry_point <= '0;
        end else begin
            entry_tags <= {2'b00, slice_last, starting || start_pending, slice_line};
            entry_point <= {sizes, saturate(slice_data[63:48]), saturate(slice_data[47:32]), saturate(slice_data[31:16]), saturate(slice_data[15:0])};
        end
    end

endmodule
