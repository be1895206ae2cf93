module bit_table (
    input  logic        clk_core,
    input  logic        reset_n,
    input  logic        lookup,
    input  logic        table_read,
    input  logic [7:0]  lookup_address,
    input  logic [5:0]  lookup_entry,
    output logic [7:0]  sizes,
    output logic        table_busy,
    input  logic        bt_request,
    input  logic        bt_write,
    input  logic [11:0] bt_word,
    input  logic [31:0] bt_write_data,
    output logic        bt_done,
    output logic [31:0] bt_read_data
);

    typedef enum logic [1:0] {
        IDLE,
        READ,
        MODIFY,
        RELEASE
    } access_state_t;

    access_state_t state;
    logic          tone;
    logic [2:0]    chunk;
    logic          looked_up;
    logic [7:0]    size_hold;
    logic [7:0]    address;
    logic [1:0]    enable;
    logic          write;
    logic [255:0]  read_data [2];
    logic [255:0]  old_word;
    logic [255:0]  write_data;
    logic [255:0]  chunk_mask;

    // APB access: read, then write or nothing
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: state <= bt_request ? READ : IDLE;
                READ: state <= MODIFY;
                MODIFY: state <= RELEASE;
                RELEASE: state <= bt_request ? RELEASE : IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    assign tone = bt_word[7];
    assign chunk = bt_word[2:0];
    assign table_busy = (state == READ) || (state == MODIFY);
    assign write = (state == MODIFY) && bt_write;
    assign address = table_busy ? {bt_word[11:8], bt_word[6:3]} : lookup_address;
    // the enables follow the synchronous reset, so a core reset never cuts one
    // inside the macro's setup and hold window and every row is kept
    assign enable[0] = reset_n && (table_read || (table_busy && !tone && ((state == READ) || bt_write)));
    assign enable[1] = reset_n && (table_read || (table_busy && tone && ((state == READ) || bt_write)));

    assign old_word = tone ? read_data[1] : read_data[0];

    // merge through a shifted mask: a variable-base part-select written on the left
    // is re-read by the mutant flow as a negative-offset select that Verilator places at 0
    always_comb begin
        chunk_mask = 256'hFFFF_FFFF << (32 * chunk);
        write_data = (old_word & ~chunk_mask) | ({8{bt_write_data}} & chunk_mask);
    end

    for (genvar t = 0; t < 2; t++) begin : table_ram
        bit_table_ram ram (
            .clk(clk_core),
            .enable(enable[t]),
            .write(write),
            .address(address),
            .write_data(write_data),
            .read_data(read_data[t])
        );
    end

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            bt_done <= 1'b0;
            bt_read_data <= '0;
        end else begin
            bt_done <= state == MODIFY;
            bt_read_data <= (state == MODIFY) ? old_word[32 * chunk +: 32] : bt_read_data;
        end
    end

    // the sizes of the last lookup are held, so a later APB access can't change them
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            looked_up <= 1'b0;
            size_hold <= '0;
        end else begin
            looked_up <= lookup;
            size_hold <= sizes;
        end
    end

    assign sizes = looked_up ? {read_data[1][4 * lookup_entry +: 4], read_data[0][4 * lookup_entry +: 4]} : size_hold;

endmodule
