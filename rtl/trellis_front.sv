module trellis_front (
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
    output logic        advance,
    output logic [31:0] step_decisions,
    output logic [3:0]  step_best_state,
    output logic [7:0]  step_tags,
    output logic [63:0] step_point,
    input  logic        pack_room,
    input  logic        back_busy,
    input  logic [15:0] line_enable,
    input  logic [15:0] update_hold,
    output logic [15:0] hold_active,
    output logic [15:0] front_line_busy,
    output logic [15:0] config_error,
    output logic [15:0] check_error,
    input  logic        bt_request,
    input  logic        bt_write,
    input  logic [11:0] bt_word,
    input  logic [31:0] bt_write_data,
    output logic        bt_done,
    output logic [31:0] bt_read_data
);

    localparam logic [7:0] FLUSH_TAGS = 8'h80;

    logic        lookup;
    logic        table_read;
    logic [7:0]  lookup_address;
    logic [5:0]  lookup_entry;
    logic [7:0]  sizes;
    logic        table_busy;
    logic        front_busy;
    logic        closing;
    logic [15:0] active_lines;
    logic [63:0] point [1:7];
    logic [7:0]  tags [1:7];
    logic [43:0] first_metrics;
    logic [43:0] second_metrics;
    logic [95:0] branch_metrics;

    tone_in input_stage (
        .clk_core(clk_core),
        .clk_trellis(clk_trellis),
        .reset_n(reset_n),
        .reset_now_n(reset_now_n),
        .tone_valid(tone_valid),
        .tone_ready(tone_ready),
        .tone_data(tone_data),
        .tone_line(tone_line),
        .tone_pair(tone_pair),
        .tone_last(tone_last),
        .line_enable(line_enable),
        .update_hold(update_hold),
        .pack_room(pack_room),
        .back_busy(back_busy),
        .front_busy(front_busy),
        .table_busy(table_busy),
        .sizes(sizes),
        .lookup(lookup),
        .table_read(table_read),
        .lookup_address(lookup_address),
        .lookup_entry(lookup_entry),
        .advance(advance),
        .closing(closing),
        .entry_point(point[1]),
        .entry_tags(tags[1]),
        .active_lines(active_lines),
        .hold_active(hold_active),
        .config_error(config_error),
        .check_error(check_error)
    );

    bit_table table_lookup (
        .clk_core(clk_core),
        .reset_n(reset_n),
        .lookup(lookup),
        .table_read(table_read),
        .lookup_address(lookup_address),
        .lookup_entry(lookup_entry),
        .sizes(sizes),
        .table_busy(table_busy),
        .bt_request(bt_request),
        .bt_write(bt_write),
        .bt_word(bt_word),
        .bt_write_data(bt_write_data),
        .bt_done(bt_done),
        .bt_read_data(bt_read_data)
    );

    // slicing
    slicer first_slicer (
        .clk(clk_trellis),
        .reset_n(reset_n),
        .in_phase(point[1][13:0]),
        .quadrature(point[1][27:14]),
        .size(point[1][59:56]),
        .coset_metrics(first_metrics)
    );

    slicer second_slicer (
        .clk(clk_trellis),
        .reset_n(reset_n),
        .in_phase(point[1][41:28]),
        .quadrature(point[1][55:42]),
        .size(point[1][63:60]),
        .coset_metrics(second_metrics)
    );

    branch_metric subset_metrics (
        .clk(clk_trellis),
        .reset_n(reset_n),
        .flush(tags[3][7]),
        .first_tone(first_metrics),
        .second_tone(second_metrics),
        .branch_metrics(branch_metrics)
    );

    acs trellis_acs (
        .clk(clk_trellis),
        .reset_n(reset_n),
        .first(tags[4][7] || tags[4][4]),
        .branch_metrics(branch_metrics),
        .step_decisions(step_decisions),
        .step_best_state(step_best_state)
    );

    // tags and points beside the metrics
    // a step is a termination pair if it or the step behind it ends the symbol
    always_ff @(posedge clk_trellis) begin
        if (!reset_n) begin
            for (int stage = 2; stage <= 7; stage++) begin
                tags[stage] <= FLUSH_TAGS;
                point[stage] <= '0;
            end
        end else begin
            tags[2] <= {tags[1][7], tags[1][5] || closing, tags[1][5:0]};
            point[2] <= point[1];
            for (int stage = 3; stage <= 7; stage++) begin
                tags[stage] <= tags[stage - 1];
                point[stage] <= point[stage - 1];
            end
        end
    end

    assign step_tags = tags[7];
    assign step_point = point[7];

    // real steps and busy lines
    logic [15:0] stage_lines;

    always_comb begin
        front_busy = 1'b0;
        stage_lines = active_lines;
        for (int stage = 1; stage <= 7; stage++) begin
            if (!tags[stage][7]) begin
                stage_lines = stage_lines | (16'd1 << tags[stage][3:0]);
            end
            if (stage > 1) begin
                front_busy = front_busy || !tags[stage][7];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            front_line_busy <= '0;
        end else begin
            front_line_busy <= line_enable | stage_lines;
        end
    end

endmodule
