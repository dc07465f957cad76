// Self-checking testbench of ironwood_lpm
`timescale 1ns/1ps

module ironwood_lpm_tb;
  import lpm_tb_pkg::*;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [1:0] req_type = 2'd0;
  logic [63:0] req_data = 64'd0;
  logic res_valid;
  logic [95:0] res_data;
  logic res_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  ironwood_lpm dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_type(req_type),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock from +period_ns
  int period_ps = 941;

  initial begin
    real period_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  int seed = 1;
  longint edge_limit = 200000;
  lpm_scoreboard scoreboard;
  lpm_traffic traffic;

  // Action stage and result checks
  localparam int CREDIT_IMMEDIATE = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_GRANT = 2;
  localparam int CREDIT_RANDOM = 3;

  logic monitoring = 1'b0;
  int credit_mode = CREDIT_IMMEDIATE;
  int credit_grant = 0;
  int credit_percent = 50;
  int engine_credits = RESULT_CREDITS;
  int held_results = 0;
  logic credit_last = 1'b0;
  logic credit_before = 1'b0;
  longint results_taken = 0;
  logic latency_check = 1'b0;
  int max_lookup_latency = 0;
  int window_left = 0;
  int window_lookups = 0;
  logic ready_watch = 1'b0;

  function automatic void restart_action_stage();
    engine_credits = RESULT_CREDITS;
    held_results = 0;
    credit_last = 1'b0;
    credit_before = 1'b0;
  endfunction

  function automatic void check_result(longint result_edge);
    expected_t item;
    int latency;
    if (engine_credits <= 0)
      report($sformatf("credit assertion: result presented with no credit outstanding: %s", describe(res_data)));
    engine_credits--;
    held_results++;
    results_taken++;
    if (scoreboard.expected_queue.size() == 0) begin
      report($sformatf("unexpected result %s", describe(res_data)));
      return;
    end
    item = scoreboard.expected_queue.pop_front();
    if (res_data !== item.result)
      report($sformatf("result mismatch: expected %s, seen %s", describe(item.result), describe(res_data)));
    latency = int'(result_edge - item.accepted);
    if (item.result[18:16] == KIND_LOOKUP) begin
      if (latency > max_lookup_latency) max_lookup_latency = latency;
      if (latency_check && latency != LATENCY)
        report($sformatf("uncontended lookup took %0d edges from acceptance to result, not %0d (tag %04h)",
                         latency, LATENCY, item.result[15:0]));
      if (window_left > 0) window_lookups++;
    end
  endfunction

  // Everything here samples and drives at the falling edge, half a cycle from the design's edges
  always @(negedge clk) begin
    if (edge_count > edge_limit) begin
      $display("BENCH FAIL: watchdog after %0d edges in %s", edge_count, test_name);
      $finish;
    end
    if (monitoring) begin
      if (credit_before) engine_credits++;
      if (engine_credits > RESULT_CREDITS) report("credit assertion: engine credit count above RESULT_CREDITS");
      res_credit = 1'b0;
      if (held_results > 0) begin
        case (credit_mode)
          CREDIT_IMMEDIATE: res_credit = 1'b1;
          CREDIT_GRANT: if (credit_grant > 0) begin
            res_credit = 1'b1;
            credit_grant--;
          end
          CREDIT_RANDOM: res_credit = traffic.chance(credit_percent);
          default: res_credit = 1'b0;
        endcase
      end
      if (res_credit) begin
        if (held_results == 0) report("credit assertion: credit returned beyond RESULT_CREDITS");
        held_results--;
      end
      if (res_valid) check_result(edge_count + 1);
      if (ready_watch && !req_ready) report("req_ready dropped while updates ran at the spare slot rate");
      if (window_left > 0) window_left--;
      credit_before = credit_last;
      credit_last = res_credit;
    end
  end

  // Tests queue request beats, and this process offers them to the design
  logic driving = 1'b0;
  logic holding = 1'b0;
  int hold_cycles = 0;
  longint beats_waited = 0;
  longint beats_accepted = 0;
  longint last_accept_edge = 0;

  always @(negedge clk) begin
    beat_t item;
    if (driving) begin
      if (!holding) begin
        req_valid = 1'b0;
        req_type = 2'(traffic.random64());
        req_data = traffic.random64();
        if (traffic.beat_queue.size() > 0) begin
          item = traffic.beat_queue[0];
          if (item.gap > 0) begin
            item.gap--;
            traffic.beat_queue[0] = item;
          end
          else begin
            void'(traffic.beat_queue.pop_front());
            req_valid = 1'b1;
            req_type = item.beat_type;
            req_data = item.data;
          end
        end
      end
      if (req_valid) begin
        if (req_ready) begin
          scoreboard.process_beat(req_type, req_data, edge_count + 1);
          beats_accepted++;
          last_accept_edge = edge_count + 1;
          holding = 1'b0;
          hold_cycles = 0;
        end
        else begin
          holding = 1'b1;
          beats_waited++;
          hold_cycles++;
          if (hold_cycles == 4000) report("request beat not accepted for 4000 cycles");
        end
      end
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Until every queued beat has been accepted
  task automatic flush();
    while (traffic.beat_queue.size() > 0 || holding) @(negedge clk);
  endtask

  task automatic drain();
    int waited;
    flush();
    waited = 0;
    while (scoreboard.expected_queue.size() > 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (scoreboard.expected_queue.size() > 0)
      report($sformatf("%0d results still missing after 4000 cycles, next %s", scoreboard.expected_queue.size(),
                       describe(scoreboard.expected_queue[0].result)));
    wait_cycles(24);
  endtask

  task automatic wait_ready(longint released);
    while (!req_ready && edge_count < released + 600) @(negedge clk);
    if (!req_ready) report("req_ready did not rise within 600 cycles of reset");
    else if (edge_count + 1 < released + 2 + 256)
      report($sformatf("req_ready rose %0d edges after rst_n was released, before the 256-cycle init",
                       edge_count + 1 - released));
  endtask

  task automatic start_engine();
    rst_n = 1'b0;
    driving = 1'b1;
    holding = 1'b0;
    traffic.abort_beats();
    res_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    monitoring = 1'b0;
    credit_mode = CREDIT_IMMEDIATE;
    repeat (6) @(negedge clk);
    #(period_ps * 0.2 / 1000.0) rst_n = 1'b1;
    scoreboard.reset();
    restart_action_stage();
    monitoring = 1'b1;
    wait_ready(edge_count);
    @(negedge clk);
  endtask

  // Reset with the parser and action stage, in mid-traffic, then wait out the table init
  task automatic reset_engine(int low_cycles, logic check_outputs, logic offer_access, logic credits_in_reset);
    longint released;
    longint low_from;
    logic [63:0] access;
    monitoring = 1'b0;
    driving = 1'b0;
    holding = 1'b0;
    traffic.abort_beats();
    @(posedge clk);
    #(period_ps * 0.3 / 1000.0) rst_n = 1'b0;
    low_from = edge_count;
    access = traffic.random64();
    access[43:32] = 12'(traffic.random64());
    for (int cycle = 0; cycle <= low_cycles; cycle++) begin
      @(negedge clk);
      req_valid = 1'b0;
      res_credit = credits_in_reset && cycle[0];
      // No beat may be taken at the edge where the reset takes effect, two edges after rst_n is sampled low
      if (check_outputs && edge_count >= low_from + 2 && req_ready !== 1'b0)
        report($sformatf("req_ready is not 0 during reset, %0d edges after rst_n was sampled low", edge_count - low_from));
      if (check_outputs && edge_count >= low_from + 4 && res_valid !== 1'b0)
        report("res_valid is not 0 during reset");
    end

    // The access is offered from within reset on, so it stands in the first cycle after reset ends
    if (offer_access) begin
      req_valid = 1'b1;
      req_type = BEAT_LOOKUP;
      req_data = access;
      holding = 1'b1;
    end
    driving = 1'b1;
    #(period_ps * 0.2 / 1000.0) rst_n = 1'b1;
    released = edge_count;
    res_credit = 1'b0;
    scoreboard.reset();
    restart_action_stage();
    monitoring = 1'b1;
    if (offer_access) begin
      flush();
      if (last_accept_edge < released + 2 + 256)
        report($sformatf("access accepted %0d edges after rst_n was released, before the 256-cycle init",
                         last_accept_edge - released));
    end
    else wait_ready(released);
  endtask

  // Model vector files, whose results the scoreboard checks as it predicts them
  logic [71:0] file_requests [FILE_DEPTH];
  logic [95:0] file_results [FILE_DEPTH];

  task automatic play_file(string stem);
    int count;
    logic [71:0] word;
    for (int index = 0; index < FILE_DEPTH; index++) begin
      file_requests[index] = '0;
      file_results[index] = '0;
    end
    $readmemh({stem, "_requests.hex"}, file_requests);
    $readmemh({stem, "_results.hex"}, file_results);
    for (int index = 0; index < FILE_DEPTH; index++) scoreboard.file_results[index] = file_results[index];
    count = int'(file_requests[0]);
    scoreboard.file_result_count = int'(scoreboard.file_results[0]);
    if (count == 0 || count >= FILE_DEPTH || scoreboard.file_result_count >= FILE_DEPTH) begin
      report($sformatf("vector file %s is missing or malformed", stem));
      return;
    end
    $display("playing %s: %0d beats, %0d results", stem, count, scoreboard.file_result_count);
    flush();
    scoreboard.file_result_index = 0;
    scoreboard.file_active = 1'b1;
    for (int index = 1; index <= count; index++) begin
      word = file_requests[index];
      traffic.gap(int'(word[71:66]));
      traffic.push_beat(word[65:64], word[63:0]);
    end
    flush();
    scoreboard.file_active = 1'b0;
    if (scoreboard.file_result_index != scoreboard.file_result_count)
      report($sformatf("bench produced %0d results for %s, the model %0d", scoreboard.file_result_index, stem,
                       scoreboard.file_result_count));
  endtask

  `include "ironwood_lpm_tb_tests.svh"

  // Run selection
  initial begin
    logic [63:0] mix;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    mix = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20);
    for (int index = 0; index < test_name.len(); index++) mix ^= 64'(test_name[index]) << (8 * (index % 8));
    scoreboard = new();
    traffic = new(scoreboard, mix);
    error_count = 0;
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "race": test_race();
      "update_rate": test_update_rate();
      "readback": test_readback();
      "credit": test_credit();
      "parity": test_parity();
      "fill": test_fill();
      "default_route": test_default_route();
      "malformed": test_malformed();
      "reset": test_reset();
      "scan_hold": test_scan_hold();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    credit_mode = CREDIT_IMMEDIATE;
    drain();
    $display("%s: %0d results checked in %0d cycles", test_name, results_taken, edge_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule
