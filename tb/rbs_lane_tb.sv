// ============================================================================
// rbs_lane_tb.sv                 Self-checking lane testbench
// ============================================================================

module rbs_lane_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int LATENCY         = 8;
  localparam int STIMULUS_DEPTH  = 16384;
  localparam int EXPECT_DEPTH    = 8192;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int ACK_TIMEOUT     = 200;
  localparam int READY_TIMEOUT   = 2000;
  localparam int OUTPUT_TIMEOUT  = 24;
  localparam int BIST_TIMEOUT    = 100000;
  localparam int ERROR_LIMIT     = 25;

  localparam logic [3:0] OP_END    = 4'd0;
  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_WRITE  = 4'd2;
  localparam logic [3:0] OP_READ   = 4'd3;
  localparam logic [3:0] OP_IDLE   = 4'd4;
  localparam logic [3:0] OP_STATUS = 4'd5;
  localparam logic [3:0] OP_RESET  = 4'd6;
  localparam logic [3:0] OP_MBIST  = 4'd7;

  typedef enum logic [1:0] {CFG_IDLE, CFG_WAIT, CFG_HOLD} cfg_state_t;

  typedef struct packed {
    int unsigned accept_cycle;
    int unsigned index;
  } pending_t;

  // ==========================================================================
  // Lane under test
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  scan_out;
  logic [9:0]  in_i = '0;
  logic [9:0]  in_q = '0;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_ready;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_valid;
  logic        out_sof;
  logic        frame_go = 1'b1;
  logic        go_before = 1'b1;
  logic [4:0]  lane_status;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        mbist_mode = 1'b0;
  logic        mbist_before = 1'b0;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic [1:0]  mbist_fail;

  rbs_lane dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_valid    (in_valid),
    .in_sof      (in_sof),
    .in_ready    (in_ready),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .frame_go    (frame_go),
    .lane_status (lane_status),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       run_name = "";
  logic [51:0] stimulus [STIMULUS_DEPTH];
  logic [35:0] expected [EXPECT_DEPTH];

  int unsigned cycle = 0;
  int          errors = 0;
  pending_t    pending [$];
  int unsigned next_expect = 0;
  int unsigned samples_in = 0;
  int unsigned outputs = 0;
  int unsigned flushed = 0;
  int          command_number = 0;

  // Sample being offered
  logic        presenting = 1'b0;
  logic        sample_gated = 1'b0;
  logic        sample_emits = 1'b0;
  logic        sample_start = 1'b0;
  logic        accepted_now = 1'b0;
  logic        start_expected = 1'b0;
  logic        in_reset = 1'b1;
  logic        reset_ended = 1'b0;

  // Configuration master
  cfg_state_t  cfg_state = CFG_IDLE;
  logic        cfg_expect_err = 1'b0;
  logic        cfg_check = 1'b0;
  logic        cfg_kill = 1'b0;
  logic [31:0] cfg_expect_data = '0;
  int unsigned cfg_issue_cycle = 0;
  int unsigned cfg_free_cycle = 0;

  // Figures
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  int          first_sof_cycle = -1;
  int          first_sof_outputs = 0;
  int          last_sof_cycle = -1;
  int          last_sof_outputs = 0;
  int          first_accept_cycle = -1;
  int          last_accept_cycle = -1;
  longint      first_accept_ns = -1;
  longint      last_accept_ns = -1;

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  real period_ns = 8.51;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("ERROR watchdog: run %0s still going after %0d cycles", run_name, WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0s cycle %0d vector line %0d: %0s", run_name, cycle, command_number + 2, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("ERROR %0s: error limit reached", run_name);
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("lane bench %0s: %0d samples accepted, %0d outputs checked, %0d cut off, %0d errors",
             run_name, samples_in, outputs, flushed, errors);
    if (run_name == "workload" && outputs > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      if (last_sof_cycle > first_sof_cycle) begin
        $display("FIGURE samples_per_cycle %.4f",
                 real'(last_sof_outputs - first_sof_outputs) / real'(last_sof_cycle - first_sof_cycle));
      end
      $display("FIGURE power_start_ns %0d", first_accept_ns);
      $display("FIGURE power_end_ns %0d", last_accept_ns);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic monitor();
    pending_t    head;
    int          latency;
    logic [32:0] want;
    if (out_valid) begin
      if (pending.size() == 0) begin
        fail($sformatf("out_valid with no sample due (out_i %0d out_q %0d out_sof %0b)",
                       $signed(out_i), $signed(out_q), out_sof));
      end else begin
        head = pending.pop_front();
        latency = int'(cycle - head.accept_cycle);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != LATENCY) begin
          fail($sformatf("output %0d after %0d cycles, expected %0d", head.index, latency, LATENCY));
        end
        want = expected[head.index][32:0];
        if ({out_sof, out_i, out_q} !== want) begin
          fail($sformatf("output %0d: sof %0b i %0d q %0d, expected sof %0b i %0d q %0d",
                         head.index, out_sof, $signed(out_i), $signed(out_q),
                         want[32], $signed(want[31:16]), $signed(want[15:0])));
        end
        if (out_sof) begin
          if (first_sof_cycle < 0) begin
            first_sof_cycle = int'(cycle);
            first_sof_outputs = int'(outputs);
          end
          last_sof_cycle = int'(cycle);
          last_sof_outputs = int'(outputs);
        end
        outputs++;
      end
    end else if (pending.size() != 0 && cycle - pending[0].accept_cycle > OUTPUT_TIMEOUT) begin
      fail($sformatf("no output for sample %0d accepted at cycle %0d",
                     pending[0].index, pending[0].accept_cycle));
      void'(pending.pop_front());
    end
  endtask

  // Samples still in the pipeline when the lane is disabled or reset never
  // come out.
  task automatic flush();
    flushed += pending.size();
    pending.delete();
  endtask

  task automatic cfg_step();
    case (cfg_state)
      CFG_IDLE: begin
        if (cfg_ack) fail("cfg_ack without a request");
      end
      CFG_WAIT: begin
        if (cfg_ack) begin
          if (cfg_err !== cfg_expect_err) begin
            fail($sformatf("%0s 0x%03h: cfg_err %0b, expected %0b",
                           cfg_we ? "write" : "read", cfg_addr, cfg_err, cfg_expect_err));
          end else if (cfg_check && cfg_rdata !== cfg_expect_data) begin
            fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", cfg_addr, cfg_rdata, cfg_expect_data));
          end
          if (cfg_kill) flush();
          cfg_state = CFG_HOLD;
        end else if (cycle - cfg_issue_cycle > ACK_TIMEOUT) begin
          fail($sformatf("no cfg_ack for %0s 0x%03h", cfg_we ? "write" : "read", cfg_addr));
          finish_run();
        end
      end
      default: begin
        if (cfg_ack) fail("cfg_ack high for more than one cycle");
        cfg_req = 1'b0;
        cfg_we = 1'($urandom);
        cfg_addr = 11'($urandom);
        cfg_wdata = $urandom;
        cfg_state = CFG_IDLE;
        cfg_free_cycle = cycle + 1;
      end
    endcase
  endtask

  // One clock cycle. Inputs are driven 1 ns after the rising edge, in_ready
  // is sampled on the falling edge, and outputs are checked 1 ns after the
  // next rising edge. in_ready is not judged in the first cycle after reset,
  // because the top's ready may rise only from the third edge after its own
  // reset release, which is the lane's first edge.
  // in_ready is a register, so it answers frame_go and mbist_mode as they
  // were in the cycle before.
  task automatic tick();
    logic     will_accept;
    pending_t entry;
    @(negedge core_clk);
    will_accept = in_valid && in_ready;
    if (in_reset || mbist_before) begin
      if (in_ready) fail("in_ready high during reset or BIST");
      if (out_valid) fail("out_valid high during reset or BIST");
    end else if (presenting && !reset_ended && in_ready !== (sample_gated ? go_before : 1'b1)) begin
      fail($sformatf("in_ready %0b with frame_go %0b a cycle before, on a sample %0s position 0",
                     in_ready, go_before, sample_gated ? "at" : "not at"));
    end

    // The lane drops a sample that it accepts on the edge where BIST starts
    if (will_accept && mbist_mode && !mbist_before) begin
      will_accept = 1'b0;
    end
    go_before    = frame_go;
    mbist_before = mbist_mode;

    @(posedge core_clk);
    cycle++;
    reset_ended = 1'b0;
    accepted_now = will_accept;
    start_expected = 1'b0;
    if (will_accept) begin
      if (!presenting) begin
        fail("sample accepted during reset or BIST");
      end else begin
        samples_in++;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = int'(cycle);
          first_accept_ns = longint'($realtime);
        end
        last_accept_cycle = int'(cycle);
        last_accept_ns = longint'($realtime);
        start_expected = sample_start;
        if (sample_emits) begin
          entry.accept_cycle = cycle;
          entry.index = next_expect;
          pending.push_back(entry);
          next_expect++;
        end
      end
    end

    #1;
    monitor();
    cfg_step();
    if (lane_status[2] !== start_expected) begin
      fail($sformatf("lane_status frame_start %0b, expected %0b", lane_status[2], start_expected));
    end
  endtask

  task automatic idle_tick();
    in_valid = 1'b0;
    in_i = 10'($urandom);
    in_q = 10'($urandom);
    in_sof = 1'($urandom);
    frame_go = 1'($urandom);
    tick();
  endtask

  // ==========================================================================
  // Configuration master
  // ==========================================================================

  task automatic cfg_issue(input logic write, input logic [10:0] address, input logic [31:0] data,
                           input logic refused, input logic check, input logic kill);
    while (cfg_state != CFG_IDLE || cycle < cfg_free_cycle) idle_tick();
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'($urandom);
    cfg_expect_err = refused;
    cfg_expect_data = data;
    cfg_check = check && !write;
    cfg_kill = kill;
    cfg_issue_cycle = cycle;
    cfg_state = CFG_WAIT;
  endtask

  task automatic cfg_access(input logic write, input logic [10:0] address, input logic [31:0] data,
                            input logic refused, input logic check, input logic kill, input logic wait_ack);
    cfg_issue(write, address, data, refused, check, kill);
    if (wait_ack) begin
      while (cfg_state == CFG_WAIT) idle_tick();
    end
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  // Field positions follow the command words of model/gen_lane_vectors.py.

  task automatic do_sample(input logic [51:0] command);
    int go_count;
    int waited;
    sample_gated = command[22];
    if (sample_gated) begin
      // A commit must have landed before the frame start that it is meant for.
      while (cfg_state == CFG_WAIT) idle_tick();
    end
    repeat (int'(command[39:36])) idle_tick();

    presenting = 1'b1;
    in_valid = 1'b1;
    in_i = command[9:0];
    in_q = command[19:10];
    in_sof = command[20];
    sample_emits = command[21];
    sample_start = command[23];
    go_count = int'(command[31:24]);
    waited = 0;
    do begin
      if (sample_gated) frame_go = (go_count == 0);
      else if (command[32]) frame_go = 1'($urandom);
      else frame_go = 1'b1;
      tick();
      if (go_count > 0) go_count--;
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail("sample never accepted");
        finish_run();
      end
    end while (!accepted_now);
    presenting = 1'b0;
    in_valid = 1'b0;
  endtask

  task automatic do_status(input logic [51:0] command);
    logic [4:0] mask;
    mask = command[12:8];
    while (cfg_state != CFG_IDLE) idle_tick();
    if ((lane_status & mask) !== command[4:0]) begin
      fail($sformatf("lane_status 0x%02h under mask 0x%02h, expected 0x%02h",
                     lane_status & mask, mask, command[4:0]));
    end
  endtask

  // Reset is asserted between edges with samples on offer, and released just
  // after an edge, as the top's reset synchronizer does.
  task automatic do_reset(input int cycles);
    while (cfg_state != CFG_IDLE) idle_tick();
    presenting = 1'b0;
    in_valid = 1'b1;
    #1;
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    flush();
    repeat (cycles) begin
      in_i = 10'($urandom);
      in_q = 10'($urandom);
      in_sof = 1'($urandom);
      tick();
    end
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    reset_ended = 1'b1;
    in_valid = 1'b0;
  endtask

  task automatic do_mbist();
    int waited;
    while (cfg_state != CFG_IDLE) idle_tick();
    presenting = 1'b0;
    in_valid = 1'b1;
    mbist_mode = 1'b1;
    flush();
    repeat (3) begin
      tick();
      if (mbist_done) fail("mbist_done high before mbist_start");
    end

    mbist_start = 1'b1;
    tick();
    mbist_start = 1'b0;
    waited = 0;
    while (!mbist_done) begin
      in_i = 10'($urandom);
      in_sof = 1'($urandom);
      tick();
      waited++;
      if (waited > BIST_TIMEOUT) begin
        fail("mbist_done never rose");
        finish_run();
      end
    end
    $display("%0s: memory BIST done after %0d cycles, fail %0b", run_name, waited, mbist_fail);
    if (mbist_fail != 2'b00) fail("mbist_fail high");
    repeat (4) begin
      tick();
      if (!mbist_done || mbist_fail != 2'b00) fail("mbist_done or mbist_fail not held");
    end

    mbist_mode = 1'b0;
    in_valid = 1'b0;
    repeat (3) tick();
    if (mbist_done) fail("mbist_done still high after mbist_mode fell");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string       path;
    int          file;
    logic [51:0] command;
    logic        running;
    int          drain;

    if (!$value$plusargs("test=%s", run_name)) begin
      $display("ERROR no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {"tests/cases/lane_", run_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR %0s: cannot read %0s", run_name, path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    $readmemh(path, stimulus);
    $readmemh({"tests/cases/lane_", run_name, "_expect.hex"}, expected);
    if (stimulus[0][51:48] == OP_END) begin
      $display("ERROR %0s: empty stimulus", run_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Initial reset
    repeat (6) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    in_reset = 1'b0;

    running = 1'b1;
    for (command_number = 0; command_number < STIMULUS_DEPTH && running; command_number++) begin
      command = stimulus[command_number];
      case (command[51:48])
        OP_SAMPLE: do_sample(command);
        OP_WRITE:  cfg_access(1'b1, command[42:32], command[31:0], command[43], 1'b0, command[45], command[44]);
        OP_READ:   cfg_access(1'b0, command[42:32], command[31:0], command[43], command[46], 1'b0, 1'b1);
        OP_IDLE:   repeat (int'(command[31:0])) idle_tick();
        OP_STATUS: do_status(command);
        OP_RESET:  do_reset(int'(command[15:0]));
        OP_MBIST:  do_mbist();
        OP_END: begin
          running = 1'b0;
          drain = 0;
          while ((pending.size() != 0 || cfg_state != CFG_IDLE) && drain < 100) begin
            idle_tick();
            drain++;
          end
          if (next_expect != command[31:0] || outputs + flushed != command[31:0]) begin
            fail($sformatf("%0d outputs expected, %0d due, %0d checked and %0d cut off",
                           command[31:0], next_expect, outputs, flushed));
          end

          // The power window needs every sample of the workload back to back
          if (run_name == "workload" && samples_in != last_accept_cycle - first_accept_cycle + 1) begin
            fail($sformatf("%0d samples accepted over %0d cycles", samples_in,
                           last_accept_cycle - first_accept_cycle + 1));
          end
        end
        default: begin
          fail($sformatf("bad command 0x%013h", command));
          running = 1'b0;
        end
      endcase
    end
    finish_run();
  end

endmodule
