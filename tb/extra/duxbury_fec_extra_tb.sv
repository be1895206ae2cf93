`timescale 1ns/1ps

module duxbury_fec_extra_tb;

  localparam logic [15:0] ID_ADDR           = 16'h0000;
  localparam logic [15:0] LINE_ENABLE_ADDR  = 16'h0010;
  localparam logic [15:0] UPDATE_HOLD_ADDR  = 16'h0014;
  localparam logic [15:0] HOLD_ACTIVE_ADDR  = 16'h0018;
  localparam logic [15:0] RS_CORRECTED_ADDR = 16'h0030;
  localparam logic [15:0] RS_UNCORR_ADDR    = 16'h0034;
  localparam logic [15:0] CONFIG_ERROR_ADDR = 16'h003C;
  localparam logic [15:0] CHECK_ERROR_ADDR  = 16'h0040;

  localparam int MAX_TONES  = 4096;
  localparam int MAX_BEATS  = 4096;
  localparam int MAX_CONFIG = 1024;

  // clocks
  real core_period = 1.25;
  logic clk_core = 0;
  logic clk_vec = 0;
  logic clk_pkt = 0;
  logic pclk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #0.6275 clk_pkt = ~clk_pkt;
  end

  initial begin
    #0.11;
    forever #0.5 clk_vec = ~clk_vec;
  end

  initial begin
    #2.3;
    forever #5.015 pclk = ~pclk;
  end

  // design ports
  logic         rst_core_n = 0;
  logic         rst_pkt_n = 0;
  logic         presetn = 0;
  logic         tone_valid = 0;
  logic         tone_ready;
  logic [63:0]  tone_data = 0;
  logic [3:0]   tone_line = 0;
  logic [9:0]   tone_pair = 0;
  logic         tone_last = 0;
  logic         byte_tvalid;
  logic         byte_tready = 1;
  logic [31:0]  byte_tdata;
  logic [3:0]   byte_tkeep;
  logic         byte_tlast;
  logic [5:0]   byte_tuser;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [15:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [319:0] vec_in = 0;
  logic [319:0] vec_out;
  logic [15:0]  scan_out;

  duxbury_fec dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_data   (tone_data),
    .tone_line   (tone_line),
    .tone_pair   (tone_pair),
    .tone_last   (tone_last),
    .clk_pkt     (clk_pkt),
    .rst_pkt_n   (rst_pkt_n),
    .byte_tvalid (byte_tvalid),
    .byte_tready (byte_tready),
    .byte_tdata  (byte_tdata),
    .byte_tkeep  (byte_tkeep),
    .byte_tlast  (byte_tlast),
    .byte_tuser  (byte_tuser),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_vec     (clk_vec),
    .vec_in      (vec_in),
    .vec_out     (vec_out),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // results
  int errors = 0;
  string test_name = "close_metrics";
  bit bench_started = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s: %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    #200000.0;
    fail($sformatf("watchdog: run %s did not finish within 200 us", test_name));
    finish_run();
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle++;

  // tone driver, [79:0] as in tones.hex
  logic [79:0] tone_queue [$];
  logic [79:0] tone_current;
  bit tone_have = 0;
  longint pairs_accepted = 0;

  initial begin
    forever begin
      @(negedge clk_core);
      if (!tone_have && tone_queue.size() > 0) begin
        tone_current = tone_queue.pop_front();
        tone_have = 1;
      end
      if (tone_have) begin
        tone_valid = 1;
        tone_data = tone_current[63:0];
        tone_pair = tone_current[73:64];
        tone_last = tone_current[74];
        tone_line = tone_current[79:76];
      end else begin
        tone_valid = 0;
        tone_data = $urandom;
      end

      @(posedge clk_core);
      if (tone_valid && tone_ready === 1'b1) begin
        pairs_accepted++;
        tone_have = 0;
      end
    end
  end

  function automatic bit tones_done();
    return tone_queue.size() == 0 && !tone_have;
  endfunction

  // byte output, compared per line in order
  logic [42:0] expect_q [16][$];

  initial begin
    forever begin
      @(posedge clk_pkt);
      if (byte_tvalid === 1'b1 && byte_tready)
        take_beat({byte_tuser, byte_tlast, byte_tkeep, byte_tdata});
    end
  end

  function automatic bit beat_match(logic [42:0] actual, logic [42:0] expected);
    if (actual[42:32] != expected[42:32])
      return 0;
    for (int k = 0; k < 4; k++)
      if (expected[32 + k] && actual[8 * k +: 8] != expected[8 * k +: 8])
        return 0;
    return 1;
  endfunction

  function automatic void take_beat(logic [42:0] beat);
    int line = beat[40:37];
    if (expect_q[line].size() == 0) begin
      fail($sformatf("unexpected beat %h of line %0d", beat, line));
      return;
    end
    if (!beat_match(beat, expect_q[line][0]))
      fail($sformatf("line %0d beat %h, expected %h (%0d beats of the line left)", line, beat, expect_q[line][0],
                     expect_q[line].size()));
    void'(expect_q[line].pop_front());
  endfunction

  function automatic int expected_left();
    int total = 0;
    for (int l = 0; l < 16; l++)
      total += expect_q[l].size();
    return total;
  endfunction

  // APB master
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("APB write %h to %h failed", data, address));
  endtask

  task automatic apb_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bit error;
    apb_access(0, address, 0, data, error);
    if (error !== 1'b0 || (data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h (pslverr %b), expected %h", address, data, error, expected));
  endtask

  // waits
  task automatic wait_output(longint limit_cycles = 40000);
    longint start = core_cycle;
    while (!tones_done() || expected_left() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit_cycles) begin
        if (!tones_done())
          fail($sformatf("tone input stalled with %0d pairs left", tone_queue.size() + tone_have));
        for (int l = 0; l < 16; l++)
          if (expect_q[l].size() > 0)
            fail($sformatf("line %0d: %0d expected beats never left, next %h", l, expect_q[l].size(), expect_q[l][0]));
        break;
      end
    end
    repeat (400) @(posedge clk_core);
  endtask

  task automatic reset_all();
    rst_core_n = 0;
    rst_pkt_n = 0;
    presetn = 0;
    #40;
    rst_core_n = 1;
    rst_pkt_n = 1;
    presetn = 1;
    repeat (100) @(posedge clk_core);
  endtask

  // vector cases of tests/extra
  logic [47:0] case_config [0:MAX_CONFIG-1];
  logic [79:0] case_tones [0:MAX_TONES-1];
  logic [42:0] case_expect [0:MAX_BEATS-1];
  logic [31:0] case_summary [0:7];

  task automatic load_case(string name, output bit loaded);
    string folder = {"tests/extra/", name, "/"};
    int handle = $fopen({folder, "summary.hex"}, "r");
    loaded = 0;
    if (handle == 0) begin
      fail($sformatf("vector case %s is missing", name));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 8; i++)
      case_summary[i] = 0;
    $readmemh({folder, "summary.hex"}, case_summary);
    if (case_summary[0] > MAX_TONES || case_summary[1] > MAX_BEATS || case_summary[7] > MAX_CONFIG ||
        case_summary[0] == 0 || case_summary[1] == 0) begin
      fail($sformatf("vector case %s: summary out of the bench's range", name));
      return;
    end
    $readmemh({folder, "config.hex"}, case_config, 0, case_summary[7] - 1);
    $readmemh({folder, "tones.hex"}, case_tones, 0, case_summary[0] - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_summary[1] - 1);
    loaded = 1;
  endtask

  task automatic apply_case_config();
    for (int i = 0; i < case_summary[7]; i++)
      apb_write(case_config[i][47:32], case_config[i][31:0]);
  endtask

  task automatic queue_case();
    for (int i = 0; i < case_summary[1]; i++)
      expect_q[case_expect[i][40:37]].push_back(case_expect[i]);
    for (int i = 0; i < case_summary[0]; i++)
      tone_queue.push_back(case_tones[i]);
  endtask

  task automatic check_case_counters();
    apb_check(RS_UNCORR_ADDR, case_summary[4], 32'hFFFF);
    apb_check(RS_CORRECTED_ADDR, case_summary[3], 32'hFFFF);
    apb_check(CONFIG_ERROR_ADDR, 32'h0, 32'hFFFF);
  endtask

  // the vectors are sent back to back from the core reset
  task automatic run_case(string name);
    bit loaded;
    load_case(name, loaded);
    if (!loaded)
      return;
    apply_case_config();
    queue_case();
    wait_output();
    check_case_counters();
    $display("case %s: %0d pairs, %0d beats checked", name, case_summary[0], case_summary[1]);
  endtask

  // A pair that would start a symbol with tone_pair 4 on a held line is dropped at once with CHECK_ERROR,
  // so the case's first pair behind it must be taken within a few cycles and not wait for the hold.
  task automatic run_hold_order();
    bit loaded;
    logic [79:0] stray;
    longint offered;
    load_case("close_metrics", loaded);
    if (!loaded)
      return;
    apply_case_config();
    apb_write(16'h0180, 32'hF00);
    apb_write(16'h0184, 32'h10);
    apb_write(LINE_ENABLE_ADDR, 32'h1FF);
    apb_write(UPDATE_HOLD_ADDR, 32'h100);
    repeat (8) @(posedge clk_core);
    apb_check(HOLD_ACTIVE_ADDR, 32'h100, 32'hFFFF);

    stray = 0;
    stray[63:0] = {$urandom, $urandom};
    stray[73:64] = 10'd4;
    stray[79:76] = 4'd8;
    tone_queue.push_back(stray);
    queue_case();
    offered = core_cycle;
    while (pairs_accepted < 2 && core_cycle - offered < 40)
      @(posedge clk_core);
    if (pairs_accepted < 2)
      fail("the pair behind an out-of-order pair 4 of a held line was not taken within 40 cycles");

    wait_output();
    check_case_counters();
    apb_check(CHECK_ERROR_ADDR, 32'h100, 32'hFFFF);
    apb_check(HOLD_ACTIVE_ADDR, 32'h100, 32'hFFFF);
    apb_write(UPDATE_HOLD_ADDR, 32'h0);
    $display("case close_metrics behind a stray pair of held line 8: %0d pairs, %0d beats checked",
             case_summary[0], case_summary[1]);
  endtask

  initial begin
    int seed = 1;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    reset_all();
    apb_check(ID_ADDR, 32'hD0FEC001);
    bench_started = 1;
  end

  task automatic end_run();
    apb_check(CHECK_ERROR_ADDR, 32'h0, 32'hFFFF);
    finish_run();
  endtask

  initial begin
    wait (bench_started);
    case (test_name)
      "close_metrics": run_case("close_metrics");
      "one_data_byte": run_case("one_data_byte");
      "hold_order": run_hold_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
