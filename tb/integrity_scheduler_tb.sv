`timescale 1ns/1ps

module integrity_scheduler_tb;

  import integrity_scheduler_tb_pkg::*;

  // clocks
  realtime core_half = 0.5555;
  realtime ring_half = 2.5;
  localparam realtime RING_PHASE = 0.37;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic dmd_valid = 1'b0;
  logic dmd_ready;
  logic [63:0] dmd_req = '0;
  logic pf_valid;
  logic pf_ready = 1'b1;
  logic [55:0] pf_req;
  logic [31:0] bank_resv = '0;
  logic chk_valid [4];
  logic chk_ready [4] = '{default: 1'b1};
  logic [95:0] chk_job [4];
  logic res_valid [4] = '{default: 1'b0};
  logic [15:0] res_data [4] = '{default: 16'h0};
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  integrity_scheduler dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dmd_valid      (dmd_valid),
    .dmd_ready      (dmd_ready),
    .dmd_req        (dmd_req),
    .pf_valid       (pf_valid),
    .pf_ready       (pf_ready),
    .pf_req         (pf_req),
    .bank_resv      (bank_resv),
    .chk0_valid     (chk_valid[0]),
    .chk0_ready     (chk_ready[0]),
    .chk0_job       (chk_job[0]),
    .chk1_valid     (chk_valid[1]),
    .chk1_ready     (chk_ready[1]),
    .chk1_job       (chk_job[1]),
    .chk2_valid     (chk_valid[2]),
    .chk2_ready     (chk_ready[2]),
    .chk2_job       (chk_job[2]),
    .chk3_valid     (chk_valid[3]),
    .chk3_ready     (chk_ready[3]),
    .chk3_job       (chk_job[3]),
    .res0_valid     (res_valid[0]),
    .res0_data      (res_data[0]),
    .res1_valid     (res_valid[1]),
    .res1_data      (res_data[1]),
    .res2_valid     (res_valid[2]),
    .res2_data      (res_data[2]),
    .res3_valid     (res_valid[3]),
    .res3_data      (res_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // errors
  int errors = 0;
  string test_name;
  realtime test_start = 0;
  bit verbose = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // case files
  logic [63:0] config_mem [CONFIG_WORDS];
  logic [79:0] demand_mem [MAX_DEMANDS];
  logic [55:0] job_mem [4 * MAX_DEMANDS];
  logic [47:0] prefetch_mem [MAX_PREFETCHES];
  logic [79:0] register_mem [REGISTER_COUNT];
  logic [63:0] checkpoint_mem [16];
  int demand_total;
  int prefetch_mode;
  logic [45:0] bases [4];
  int rewrite_index;
  logic [45:0] rewrite_bases [4];
  int marks [$];

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    config_mem = '{default: 64'h0};
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "demands.hex"}, demand_mem);
    $readmemh({folder, "jobs.hex"}, job_mem);
    if (config_mem[CONFIG_PREFETCHES] != 0) $readmemh({folder, "prefetches.hex"}, prefetch_mem);
    $readmemh("tests/cases/registers/registers.hex", register_mem);
    demand_total = int'(config_mem[CONFIG_DEMANDS]);
    if (demand_total == 0 || demand_total > MAX_DEMANDS) begin
      fail($sformatf("case %s has no demands", name));
      finish_bench();
    end
    for (int level = 0; level < 4; level++) bases[level] = config_mem[CONFIG_BASES + level][45:0];
    rewrite_index = int'(config_mem[CONFIG_REWRITE]);
    for (int level = 0; level < 4; level++) rewrite_bases[level] = config_mem[CONFIG_REWRITE_BASES + level][45:0];
    prefetch_mode = int'(config_mem[CONFIG_PREFETCH_MODE]);
    for (int index = 0; index < int'(config_mem[CONFIG_MARK_COUNT]); index++) begin
      marks.push_back(int'(config_mem[CONFIG_MARKS + index]));
    end
    if (marks.size() > 0) $readmemh({folder, "checkpoints.hex"}, checkpoint_mem);
  endtask

  // knobs set by the tests and read by the cycle process
  bit driver_on = 0;
  bit use_gaps = 1;
  int driver_limit = 0;
  int idle_percent = 0;
  int ready_percent [4] = '{default: 100};
  int pf_ready_percent = 100;
  int resv_mode = 0;
  int resv_percent = 0;
  logic [31:0] resv_value = '0;
  logic [31:0] resv_random = '0;
  int latency_min = 30;
  int latency_max = 30;
  int fail_status_percent = 0;
  bit results_across_reset = 0;

  // controller holding a bank for a read that has not been accepted
  localparam int RESV_LOW_LIMIT = 16;
  localparam int HOLD_EPISODES = 8;
  localparam int BOUNDARY_ATTEMPTS = 4;
  localparam int BURST = 160;
  bit resv_forever = 0;
  int held_read = -1;
  int held_bit = 0;
  int held_access = 8;
  int resv_low_edges [32] = '{default: 0};
  int resv_low_limit [32] = '{default: RESV_LOW_LIMIT};
  int release_window [32] = '{default: -1};
  int resv_releases = 0;

  // The reservation limit as the block holds it. Each bit has the fewest and the most samples that the
  // block can have counted, which differ only around a core reset, because the specification does not
  // give the edge at which counting starts again. A bit is taken as clear for certain when even the
  // fewest reach the limit.
  int limit_fewest [32] = '{default: 0};
  int limit_most [32] = '{default: 0};
  int low_window = 0;
  bit override_set = 0;
  bit override_possible = 0;
  longint override_edges = 0;
  longint first_masked [32] = '{default: -1};
  longint boundary_edge [32] = '{default: -1};
  bit clear_window = 0;
  bit clear_every = 0;
  bit clear_any = 0;
  logic [55:0] watched_job = '0;
  longint watched_presented = -1;

  // demand driver state
  int next_demand = 0;
  int offered_index = -1;
  int gap_left = 0;
  longint accept_cycle [MAX_DEMANDS];
  int accepted_demands [$];

  // reset tracking
  bit armed = 0;
  longint core_fall_edge = -100;
  longint core_rise_edge = -100;
  bit core_switch_pending = 0;
  bit core_quiet = 0;
  bit enable_sent = 0;
  longint mbist_since = -1;
  bit mbist_quiet = 0;

  // epoch state, cleared by each core reset
  int epoch = 0;
  longint epoch_rise = 0;
  longint accepted = 0;
  longint presented = 0;
  longint transferred = 0;
  longint prefetches_taken = 0;
  longint expected_prefetch_seq = 0;
  longint expected_protocol_errors = 0;
  longint expected_integrity_fails = 0;
  logic [17:0] expected_error_word = '0;
  bit error_sticky = 0;
  logic [17:0] expected_last_fail = '0;
  longint stall_exact = 0;
  bit stall_counting = 0;
  run_record_t run_records [8][$];
  reservation_t reservation_log [$];
  longint prefetch_base = 0;
  logic [31:0] counter_start [32];
  int last_fail_ports = 0;
  int multi_error_cycles = 0;
  int multi_fail_cycles = 0;
  bit timestamp_known = 0;
  longint timestamp_offset = 0;
  longint timestamp_reference = -1;
  longint last_timestamp [4];
  logic tag_busy [4][64];
  int tag_uses [4][64];
  longint last_present_cycle = -1;
  int most_outstanding = 0;
  longint level_present_cycle [4];
  longint group_presentations [8];
  int presentations [logic [55:0]];
  longint first_presented [logic [55:0]];

  // merge accounting, per bank group and level
  run_t lanes [8][4][$];
  bit lane_started [8][4];
  int runs_created [8];
  int runs_started [8];
  longint jobs_total = 0;
  longint checks_total = 0;

  // engines
  result_t pending [4][$];
  logic res_valid_q [4] = '{default: 1'b0};
  logic [15:0] res_data_q [4];
  int res_kind_q [4];

  // previous cycle, for transfers and stability
  logic dmd_valid_q = 1'b0;
  logic dmd_ready_q = 1'b0;
  logic pf_valid_q = 1'b0;
  logic pf_ready_q = 1'b0;
  logic [55:0] pf_req_q;
  logic chk_valid_q [4] = '{default: 1'b0};
  logic chk_ready_q [4] = '{default: 1'b0};
  logic [95:0] chk_job_q [4];
  logic [31:0] resv_pins [HISTORY];
  logic [31:0] resv_history [HISTORY];
  logic [31:0] resv_possible [HISTORY];

  function automatic int percent();
    return int'($urandom % 100);
  endfunction

  // merge accounting
  task automatic accounting_clear();
    for (int group = 0; group < 8; group++) begin
      for (int level = 0; level < 4; level++) begin
        lanes[group][level].delete();
        lane_started[group][level] = 0;
      end
      runs_created[group] = 0;
      runs_started[group] = 0;
      run_records[group].delete();
    end
    reservation_log.delete();
    jobs_total = 0;
    checks_total = 0;
  endtask

  task automatic accounting_add_job(logic [55:0] job, longint when);
    int group;
    int level;
    int last;
    run_t run;
    group = job_group(job);
    level = job_level(job);
    last = lanes[group][level].size() - 1;
    if (last < 0 || lanes[group][level][last].job != job) begin
      run.job = job;
      run.order = runs_created[group];
      run.jobs = 0;
      run.checks = 0;
      run.last_check = -1;
      run.last_accept = when;
      runs_created[group]++;
      lanes[group][level].push_back(run);
      run_records[group].push_back('{job_reservation_bit(job), when, -1, -1});
      last++;
    end
    lanes[group][level][last].jobs++;
    lanes[group][level][last].last_accept = when;
    jobs_total++;
  endtask

  function automatic bit run_covered(run_t run);
    return run.checks >= 1 && run.last_check >= run.last_accept;
  endfunction

  // A demand's job under the bases before or after the rewrite of a case, to name a check that was
  // derived from the wrong ones.
  function automatic logic [55:0] job_under(int index, int level, bit after);
    logic [39:0] page;
    logic [45:0] base;
    logic [45:0] node;
    page = demand_mem[index][45:6];
    base = after ? rewrite_bases[level] : bases[level];
    node = base + 46'(page >> (3 * level));
    return {node[4:3], node[2:0], 3'(page >> (3 * level)), 2'(level), node};
  endfunction

  function automatic string rewrite_side(bit before_rewrite);
    if (before_rewrite) return "before";
    return "after";
  endfunction

  function automatic string misplaced(logic [55:0] job);
    if (rewrite_index == 0) return "";
    foreach (accepted_demands[entry]) begin
      int index;
      bit accepted_before;
      index = accepted_demands[entry];
      accepted_before = index < rewrite_index;
      for (int level = 0; level < 4; level++) begin
        if (job_under(index, level, accepted_before) == job) begin
          return {$sformatf("; it is demand %0d's level %0d node under the bases %s the rewrite", index, level,
                            rewrite_side(!accepted_before)),
                  $sformatf(", but the demand was accepted %s it (edge %0d), so its node is %012h",
                            rewrite_side(accepted_before), accept_cycle[index], job_mem[4 * index + level][45:0])};
        end
      end
    end
    return "";
  endfunction

  task automatic accounting_add_check(int port, logic [55:0] job, longint when);
    int group;
    int level;
    group = job_group(job);
    level = job_level(job);
    if (lane_started[group][level]) begin
      if (lanes[group][level][0].job == job && lanes[group][level][0].checks < lanes[group][level][0].jobs) begin
        lanes[group][level][0].checks++;
        lanes[group][level][0].last_check = when;
        run_records[group][lanes[group][level][0].order].last_check = when;
        checks_total++;
        return;
      end
      if (lanes[group][level].size() < 2 || lanes[group][level][1].job != job) begin
        fail($sformatf("chk%0d job %014h (queue %0d level %0d) matches no waiting job of an accepted demand%s",
                       port, job, group, level, misplaced(job)));
        return;
      end
      if (!run_covered(lanes[group][level][0])) begin
        fail($sformatf("queue %0d level %0d job %014h: a job accepted at %0d is not covered by its last check at %0d",
                       group, level, lanes[group][level][0].job, lanes[group][level][0].last_accept,
                       lanes[group][level][0].last_check));
      end
      void'(lanes[group][level].pop_front());
    end else if (lanes[group][level].size() < 1 || lanes[group][level][0].job != job) begin
      fail($sformatf("chk%0d job %014h (queue %0d level %0d) matches no waiting job of an accepted demand%s",
                     port, job, group, level, misplaced(job)));
      return;
    end
    if (lanes[group][level][0].order != runs_started[group]) begin
      fail($sformatf("chk%0d job %014h overtakes an older job of queue %0d", port, job, group));
    end
    runs_started[group] = lanes[group][level][0].order + 1;
    lane_started[group][level] = 1;
    lanes[group][level][0].checks = 1;
    lanes[group][level][0].last_check = when;
    run_records[group][lanes[group][level][0].order].first_check = when;
    run_records[group][lanes[group][level][0].order].last_check = when;
    checks_total++;
  endtask

  function automatic bit accounting_complete();
    for (int group = 0; group < 8; group++) begin
      for (int level = 0; level < 4; level++) begin
        if (lanes[group][level].size() > 1) return 0;
        if (lanes[group][level].size() == 1) begin
          if (!lane_started[group][level] || !run_covered(lanes[group][level][0])) return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic accounting_report();
    for (int group = 0; group < 8; group++) begin
      for (int level = 0; level < 4; level++) begin
        if (lanes[group][level].size() > 1 || (lanes[group][level].size() == 1 &&
            (!lane_started[group][level] || !run_covered(lanes[group][level][0])))) begin
          fail($sformatf("queue %0d level %0d: job %014h accepted at %0d never checked (%0d waiting runs)",
                         group, level, lanes[group][level][lane_started[group][level] ? 1 % lanes[group][level].size() : 0].job,
                         lanes[group][level][lanes[group][level].size() - 1].last_accept, lanes[group][level].size()));
        end
      end
    end
  endtask

  // Upper bound on the stall cycles of the logged reservations. The head of a queue in cycle k is a job
  // whose run has a check presented after edge k + 1. Runs older than the head's that have not started
  // hold a granted job in an output slice, at most one per port, so the head's run is a started run or
  // one of the five oldest unstarted ones. Whether that head is already in the queue, and whether a port
  // has a free slice entry, is not seen at the ports, so the exact count is not known.
  function automatic longint stall_bound();
    longint count;
    int low [8];
    count = 0;
    for (int group = 0; group < 8; group++) low[group] = 0;
    foreach (reservation_log[entry]) begin
      longint k;
      bit possible;
      k = reservation_log[entry].cycle;
      possible = 0;
      for (int group = 0; group < 8 && !possible; group++) begin
        int unstarted;
        if (reservation_log[entry].vector[4 * group +: 4] == 4'h0) continue;
        while (low[group] < run_records[group].size() && run_records[group][low[group]].last_check >= 0 &&
               run_records[group][low[group]].last_check < k + 2) low[group]++;
        unstarted = 0;
        for (int index = low[group]; index < run_records[group].size() && unstarted < 5; index++) begin
          run_record_t run;
          run = run_records[group][index];
          if (run.first_accept > k) break;
          if (run.last_check >= 0 && run.last_check < k + 2) continue;
          if (run.first_check < 0 || run.first_check >= k + 2) unstarted++;
          if (reservation_log[entry].vector[run.reservation_bit]) possible = 1;
        end
      end
      if (possible) count++;
    end
    return count;
  endfunction

  // epoch switch at the third rising edge after the core reset falls
  task automatic start_epoch();
    epoch++;
    armed = 1;
    accounting_clear();
    accepted = 0;
    presented = 0;
    transferred = 0;
    prefetches_taken = 0;
    expected_prefetch_seq = 0;
    expected_protocol_errors = 0;
    expected_integrity_fails = 0;
    expected_error_word = '0;
    expected_last_fail = '0;
    error_sticky = 0;
    stall_exact = 0;
    for (int index = 0; index < 32; index++) counter_start[index] = '0;
    timestamp_known = 0;
    enable_sent = 0;
    core_quiet = 1;
    for (int port = 0; port < 4; port++) begin
      last_timestamp[port] = 0;
      res_kind_q[port] = RESULT_STALE;
      for (int tag = 0; tag < 64; tag++) tag_busy[port][tag] = 0;
      if (results_across_reset) begin
        foreach (pending[port][entry]) pending[port][entry].kind = RESULT_STALE;
      end else begin
        pending[port].delete();
      end
    end
    for (int group = 0; group < 8; group++) group_presentations[group] = 0;
    accepted_demands.delete();
    presentations.delete();
    first_presented.delete();
  endtask

  task automatic accept_demand();
    if (offered_index < 0) begin
      fail("demand accepted with no demand offered");
      return;
    end
    accept_cycle[offered_index] = cycle;
    accepted_demands.push_back(offered_index);
    for (int level = 0; level < 4; level++) accounting_add_job(job_mem[4 * offered_index + level], cycle);
    accepted++;
    next_demand = offered_index + 1;
    offered_index = -1;
    dmd_valid = 1'b0;
    gap_left = (use_gaps && next_demand < demand_total) ? int'(demand_mem[next_demand][79:64]) : 0;
  endtask

  task automatic schedule_result(int port, logic [95:0] word);
    result_t result;
    int latency;
    latency = latency_min + int'($urandom % (latency_max - latency_min + 1));
    result.due = cycle + latency;
    result.data = {8'h00, word[63:56]};
    if (fail_status_percent > 0 && percent() < fail_status_percent) result.data[15:8] = 8'(1 + $urandom % 255);
    result.kind = RESULT_RETIRE;
    pending[port].push_back(result);
  endtask

  task automatic take_prefetch(logic [55:0] word);
    logic [47:0] expected;
    if (word[55:48] != expected_prefetch_seq[7:0]) begin
      fail($sformatf("prefetch sequence number %0d, expected %0d", word[55:48], expected_prefetch_seq[7:0]));
    end
    expected_prefetch_seq++;
    if (word[47:46] == 2'd0) fail("prefetch with confidence 0");
    if (prefetch_mode == PREFETCH_NONE) begin
      fail($sformatf("prefetch %014h where the model predicts none", word));
    end else if (prefetch_mode == PREFETCH_EXACT) begin
      if (prefetch_base + prefetches_taken >= longint'(config_mem[CONFIG_PREFETCHES])) begin
        fail($sformatf("prefetch %014h beyond the %0d that the model predicts", word, config_mem[CONFIG_PREFETCHES]));
      end else begin
        expected = prefetch_mem[prefetch_base + prefetches_taken];
        if (word[47:0] != expected) begin
          fail($sformatf("prefetch %0d is %012h, the model gives %012h", prefetches_taken, word[47:0], expected));
        end
      end
    end
    prefetches_taken++;
  endtask

  task automatic present_check(int port, logic [95:0] word, bit from_empty);
    logic [55:0] job;
    logic [7:0] tag;
    longint stamp;
    longint offset;
    job = word[55:0];
    tag = word[63:56];
    stamp = longint'(word[95:64]);
    presented++;
    last_present_cycle = cycle;
    level_present_cycle[job_level(job)] = cycle;
    group_presentations[job_group(job)]++;
    if (!presentations.exists(job)) begin
      presentations[job] = 0;
      first_presented[job] = cycle;
    end
    presentations[job]++;
    if (int'(tag[7:6]) != port) fail($sformatf("chk%0d tag %02h carries port %0d", port, tag, tag[7:6]));
    if (tag_busy[port][tag[5:0]]) fail($sformatf("chk%0d tag %02h presented while outstanding", port, tag));
    tag_busy[port][tag[5:0]] = 1;
    tag_uses[port][tag[5:0]]++;
    begin
      int outstanding;
      outstanding = 0;
      for (int index = 0; index < 64; index++) outstanding += int'(tag_busy[port][index]);
      if (outstanding > most_outstanding) most_outstanding = outstanding;
    end
    accounting_add_check(port, job, cycle);
    if (job == watched_job && watched_presented < 0) watched_presented = cycle;
    if (from_empty && resv_history[(cycle - 1) % HISTORY][job_reservation_bit(job)]) begin
      fail($sformatf("chk%0d job %014h presented at edge %0d for bank %0d reserved at edge %0d",
                     port, job, cycle, job_reservation_bit(job), cycle - 1));
    end
    offset = cycle - stamp;
    if (stamp < last_timestamp[port]) fail($sformatf("chk%0d time stamp %0d after %0d", port, stamp, last_timestamp[port]));
    last_timestamp[port] = stamp;
    if (from_empty) begin
      if (!timestamp_known) begin
        timestamp_known = 1;
        timestamp_offset = offset;
        if (timestamp_reference < 0) begin
          timestamp_reference = offset - epoch_rise;
        end else if (offset - epoch_rise != timestamp_reference) begin
          fail($sformatf("time stamp origin moved by %0d cycles after a core reset", offset - epoch_rise - timestamp_reference));
        end
      end else if (offset != timestamp_offset) begin
        fail($sformatf("chk%0d time stamp %0d presented at %0d, grant-to-present offset %0d instead of %0d",
                       port, stamp, cycle, offset, timestamp_offset));
      end
    end else if (timestamp_known && offset < timestamp_offset) begin
      fail($sformatf("chk%0d time stamp %0d is later than its grant could be", port, stamp));
    end
  endtask

  task automatic take_transfers();
    if (dmd_valid_q && dmd_ready_q) accept_demand();
    for (int port = 0; port < 4; port++) begin
      if (chk_valid_q[port] && chk_ready_q[port]) begin
        transferred++;
        schedule_result(port, chk_job_q[port]);
      end
    end
    if (pf_valid_q && pf_ready_q) take_prefetch(pf_req_q);
  endtask

  task automatic watch_outputs();
    if ($isunknown(dmd_ready) || $isunknown(pf_valid) || $isunknown(ring_out_valid) || $isunknown(chk_valid[0]) ||
        $isunknown(chk_valid[1]) || $isunknown(chk_valid[2]) || $isunknown(chk_valid[3])) begin
      fail("control output unknown after reset");
    end
    if (core_quiet) begin
      if (dmd_ready || pf_valid || chk_valid[0] || chk_valid[1] || chk_valid[2] || chk_valid[3]) begin
        fail($sformatf("core reset: dmd_ready %b pf_valid %b chk_valid %b%b%b%b", dmd_ready, pf_valid,
                       chk_valid[3], chk_valid[2], chk_valid[1], chk_valid[0]));
      end
      return;
    end
    if (dmd_ready && !enable_sent) fail("dmd_ready high before CONTROL.enable was written");
    if (mbist_quiet && (dmd_ready || pf_valid || chk_valid[0] || chk_valid[1] || chk_valid[2] || chk_valid[3])) begin
      fail($sformatf("memory test: dmd_ready %b pf_valid %b chk_valid %b%b%b%b", dmd_ready, pf_valid,
                     chk_valid[3], chk_valid[2], chk_valid[1], chk_valid[0]));
    end
    for (int port = 0; port < 4; port++) begin
      if (chk_valid_q[port] && !chk_ready_q[port]) begin
        if (!chk_valid[port]) begin
          fail($sformatf("chk%0d_valid fell without a transfer", port));
        end else if (chk_job[port] != chk_job_q[port]) begin
          fail($sformatf("chk%0d_job changed from %024h to %024h without a transfer", port, chk_job_q[port], chk_job[port]));
        end
      end else if (chk_valid[port]) begin
        present_check(port, chk_job[port], !chk_valid_q[port]);
      end
    end
    if (pf_valid_q && !pf_ready_q) begin
      if (!pf_valid) fail("pf_valid fell without a transfer");
      else if (pf_req != pf_req_q) fail($sformatf("pf_req changed from %014h to %014h without a transfer", pf_req_q, pf_req));
    end
  endtask

  // every result counts; ERROR_WORD takes the lowest port of a cycle and LAST_FAIL the highest
  task automatic retire_results();
    int errors_now;
    int fails_now;
    errors_now = 0;
    fails_now = 0;
    for (int port = 0; port < 4; port++) begin
      if (!res_valid_q[port]) continue;
      case (res_kind_q[port])
        RESULT_RETIRE: begin
          if (!tag_busy[port][res_data_q[port][5:0]]) fail($sformatf("bench retires free tag %02h", res_data_q[port][7:0]));
          tag_busy[port][res_data_q[port][5:0]] = 0;
          if (res_data_q[port][15:8] != 8'h00) begin
            expected_integrity_fails++;
            expected_last_fail = {2'(port), res_data_q[port]};
            fails_now++;
          end
        end
        RESULT_PROTOCOL_ERROR: begin
          expected_protocol_errors++;
          if (!error_sticky) expected_error_word = {2'(port), res_data_q[port]};
          error_sticky = 1;
          errors_now++;
        end
        default: begin
        end
      endcase
    end
    if (fails_now > 0) last_fail_ports = fails_now;
    if (fails_now > 1) multi_fail_cycles++;
    if (errors_now > 1) multi_error_cycles++;
  endtask

  task automatic drive_results();
    for (int port = 0; port < 4; port++) begin
      int best;
      best = -1;
      res_valid[port] = 1'b0;
      res_data[port] = 16'($urandom);
      if (core_rst_n && cycle >= core_rise_edge + 2) begin
        for (int entry = pending[port].size() - 1; entry >= 0; entry--) begin
          if (pending[port][entry].kind == RESULT_STALE) pending[port].delete(entry);
        end
      end
      for (int entry = 0; entry < pending[port].size(); entry++) begin
        if (pending[port][entry].due <= cycle + 1 && (best < 0 || pending[port][entry].due < pending[port][best].due)) begin
          best = entry;
        end
      end
      res_kind_q[port] = RESULT_RETIRE;
      if (best >= 0) begin
        res_valid[port] = 1'b1;
        res_data[port] = pending[port][best].data;
        res_kind_q[port] = pending[port][best].kind;
        pending[port].delete(best);
      end
      res_valid_q[port] = res_valid[port];
      res_data_q[port] = res_data[port];
    end
  endtask

  // Edges at which dmd_ready is low, counted per reserved bank since dmd_ready was last high. Every
  // reservation source clears a bank at the interface's limit, unless told to hold it for ever.
  task automatic limit_reservations();
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (dmd_ready !== 1'b0) begin
        if (resv_low_edges[bit_index] > resv_low_limit[bit_index] && release_window[bit_index] < 0) begin
          release_window[bit_index] = resv_low_edges[bit_index];
        end
        resv_low_edges[bit_index] = 0;
      end else if (bank_resv[bit_index]) begin
        if (!resv_forever && resv_low_edges[bit_index] >= resv_low_limit[bit_index]) begin
          bank_resv[bit_index] = 1'b0;
          if (resv_low_edges[bit_index] == resv_low_limit[bit_index]) resv_releases++;
        end
        resv_low_edges[bit_index]++;
      end
    end
  endtask

  function automatic int limit_phase(longint sample);
    if (core_fall_edge < 0 || sample <= core_fall_edge) return LIMIT_COUNTING;
    if (sample <= core_fall_edge + 3) return LIMIT_UNSURE;
    if (core_rise_edge <= core_fall_edge || sample <= core_rise_edge) return LIMIT_HELD;
    if (sample <= core_rise_edge + 4) return LIMIT_UNSURE;
    return LIMIT_COUNTING;
  endfunction

  // The edge that has just passed, with the pins driven for it and dmd_ready as it stood before it.
  // Runs first in the cycle process, so the presentation check reads the vector of the edge before.
  task automatic limit_edge();
    longint sample;
    int phase;
    logic [31:0] pins;
    logic [31:0] cleared;
    logic [31:0] maybe_cleared;
    sample = cycle;
    phase = limit_phase(sample);
    pins = resv_pins[sample % HISTORY];
    cleared = '0;
    maybe_cleared = '0;
    if (phase == LIMIT_HELD) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        limit_fewest[bit_index] = 0;
        limit_most[bit_index] = 0;
      end
      low_window = 0;
      override_set = 0;
      override_possible = 0;
    end else if (dmd_ready_q !== 1'b0) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (phase == LIMIT_COUNTING && low_window == RESV_LIMIT && pins[bit_index] &&
            limit_fewest[bit_index] == RESV_LIMIT && boundary_edge[bit_index] < 0) begin
          boundary_edge[bit_index] = sample;
        end
        limit_fewest[bit_index] = 0;
        limit_most[bit_index] = 0;
      end
      low_window = 0;
    end else begin
      low_window++;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (pins[bit_index]) begin
          maybe_cleared[bit_index] = limit_most[bit_index] >= RESV_LIMIT;
          cleared[bit_index] = phase == LIMIT_COUNTING && limit_fewest[bit_index] >= RESV_LIMIT;
          if (limit_most[bit_index] < RESV_LIMIT) limit_most[bit_index]++;
          if (limit_fewest[bit_index] < RESV_LIMIT) limit_fewest[bit_index]++;
        end
        if (phase != LIMIT_COUNTING) limit_fewest[bit_index] = 0;
        if (cleared[bit_index] && first_masked[bit_index] < 0) first_masked[bit_index] = sample;
      end
    end
    resv_history[sample % HISTORY] = pins & ~maybe_cleared;
    resv_possible[sample % HISTORY] = pins & ~cleared;
    if (cleared != 0) begin
      override_set = 1;
      override_edges++;
    end
    if (maybe_cleared != 0) override_possible = 1;
    if (clear_window) begin
      clear_every &= cleared != 0;
      clear_any |= maybe_cleared != 0;
    end
  endtask

  task automatic drive_inputs();
    if (driver_on && next_demand < driver_limit && offered_index < 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (idle_percent == 0 || percent() >= idle_percent) begin
        offered_index = next_demand;
        dmd_valid = 1'b1;
        dmd_req = demand_mem[next_demand][63:0];
      end
    end else if (!driver_on && offered_index >= 0) begin
      offered_index = -1;
      dmd_valid = 1'b0;
    end
    if (!dmd_valid) dmd_req = {$urandom, $urandom};

    for (int port = 0; port < 4; port++) chk_ready[port] = percent() < ready_percent[port];
    pf_ready = percent() < pf_ready_percent;

    case (resv_mode)
      0: bank_resv = '0;
      1: begin
        if (percent() < 10) begin
          for (int bit_index = 0; bit_index < 32; bit_index++) resv_random[bit_index] = percent() < resv_percent;
        end
        bank_resv = resv_random;
      end
      2: bank_resv = resv_value;
      default: begin
        bank_resv = '0;
        if (held_read >= 0 && (next_demand <= held_read || cycle < accept_cycle[held_read] + held_access)) begin
          bank_resv[held_bit] = 1'b1;
        end
      end
    endcase
    limit_reservations();
    resv_pins[(cycle + 1) % HISTORY] = bank_resv;

    drive_results();
  endtask

  always @(negedge core_clk) begin
    limit_edge();
    if (core_switch_pending && cycle >= core_fall_edge + 3) begin
      if (armed) take_transfers();
      core_switch_pending = 0;
      start_epoch();
      if (core_rst_n) core_quiet = 0;
    end else if (armed) begin
      take_transfers();
    end
    if (core_quiet && core_rst_n && cycle > core_rise_edge + 2) begin
      core_quiet = 0;
      epoch_rise = core_rise_edge;
    end
    if (armed) begin
      watch_outputs();
      retire_results();
      if (stall_counting && resv_possible[cycle % HISTORY] != 0) begin
        reservation_log.push_back('{cycle, resv_possible[cycle % HISTORY]});
      end
      if (mbist_mode && mbist_since < 0) mbist_since = cycle;
      if (!mbist_mode) mbist_since = -1;
      mbist_quiet = mbist_since >= 0 && cycle >= mbist_since + 3;
    end
    drive_inputs();
    dmd_valid_q = dmd_valid;
    dmd_ready_q = dmd_ready;
    pf_valid_q = pf_valid;
    pf_ready_q = pf_ready;
    pf_req_q = pf_req;
    for (int port = 0; port < 4; port++) begin
      chk_valid_q[port] = chk_valid[port];
      chk_ready_q[port] = chk_ready[port];
      chk_job_q[port] = chk_job[port];
    end
  end

  // test thread timing: just after the cycle process, so a knob set now acts at the next falling edge
  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge core_clk);
      #0.001;
    end
  endtask

  // resets
  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_fall_edge = cycle;
    core_switch_pending = 1;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_edge = cycle;
    if (verbose) $display("core reset after edge %0d, released after edge %0d", core_fall_edge, core_rise_edge);
    #0.001;
  endtask

  // control ring
  logic [1:0] ring_sequence = 2'd0;
  logic [47:0] ring_received [$];
  longint ring_received_cycle [$];
  bit ring_expecting = 0;
  bit ring_armed = 0;
  longint ring_fall = -100;
  longint ring_rise = -100;

  always @(negedge ring_clk) begin
    bit quiet;
    quiet = ring_cycle >= ring_fall + 3 && (!ring_rst_n || ring_cycle <= ring_rise + 2);
    if (quiet) begin
      ring_armed = 1;
      if (ring_out_valid) fail("ring_out_valid during ring reset");
      ring_received.delete();
      ring_received_cycle.delete();
    end else if (ring_armed && ring_out_valid && ring_cycle >= ring_fall + 3) begin
      if (!ring_expecting) fail($sformatf("unexpected ring frame %012h", ring_out_data));
      ring_received.push_back(ring_out_data);
      ring_received_cycle.push_back(ring_cycle);
    end
  end

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_fall = ring_cycle;
    ring_expecting = 0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_rise = ring_cycle;
  endtask

  // ring_send then drives the first frame that a ring node out of reset samples
  task automatic ring_after_reset();
    while (ring_cycle < ring_rise + 1) @(negedge ring_clk);
  endtask

  task automatic ring_send(logic [47:0] frame);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, $urandom};
  endtask

  // ring_send without the idle cycle after the frame, so that frames can follow in every ring cycle
  task automatic ring_send_held(input logic [47:0] frame, output longint sent);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    sent = ring_cycle;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom, $urandom};
    end
  endtask

  task automatic ring_receive(output logic [47:0] frame, output bit received, input int timeout);
    received = 0;
    frame = '0;
    repeat (timeout) begin
      if (ring_received.size() > 0) begin
        frame = ring_received.pop_front();
        void'(ring_received_cycle.pop_front());
        received = 1;
        return;
      end
      @(negedge ring_clk);
      #0.001;
    end
  endtask

  task automatic ring_transaction(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                                  output logic [1:0] response, output logic [31:0] value);
    logic [47:0] frame;
    bit received;
    logic [1:0] serial;
    longint sent;
    serial = ring_sequence;
    ring_sequence++;
    ring_received.delete();
    ring_received_cycle.delete();
    ring_expecting = 1;
    sent = ring_cycle;
    ring_send(ring_frame(data, address, 4'd0, kind, serial));
    ring_receive(frame, received, 400);
    ring_expecting = 0;
    if (verbose) $display("ring access of register %02h answered after %0d ring cycles", address, ring_cycle - sent);
    response = ERROR_RESPONSE;
    value = '0;
    if (!received) begin
      fail($sformatf("no ring response to %s of register %02h", kind == WRITE_REQUEST ? "a write" : "a read", address));
      return;
    end
    if (frame[39:32] != address || frame[47:46] != serial || frame[43:40] != 4'd0 || frame[45:44] < 2'd2) begin
      fail($sformatf("ring response %012h to request of register %02h with sequence number %0d", frame, address, serial));
    end
    if ((kind == WRITE_REQUEST || frame[45:44] == ERROR_RESPONSE) && frame[31:0] != 32'h0) begin
      fail($sformatf("ring response %012h to a %s of register %02h carries data", frame,
                     kind == WRITE_REQUEST ? "write" : "read", address));
    end
    response = frame[45:44];
    value = frame[31:0];
  endtask

  // ring accesses and counter checks run in their own processes, so that each is compiled once
  bit ring_request = 0;
  logic [1:0] ring_request_kind;
  logic [7:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic [1:0] ring_reply_kind;
  logic [31:0] ring_reply_value;

  always begin
    wait (ring_request);
    ring_transaction(ring_request_kind, ring_request_address, ring_request_data, ring_reply_kind, ring_reply_value);
    ring_request = 0;
  end

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] response, output logic [31:0] value);
    ring_request_kind = kind;
    ring_request_address = address;
    ring_request_data = data;
    ring_request = 1;
    wait (!ring_request);
    response = ring_reply_kind;
    value = ring_reply_value;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [1:0] expected = RESPONSE);
    logic [1:0] response;
    logic [31:0] value;
    if (address == CONTROL && data[0]) enable_sent = 1;
    ring_access(WRITE_REQUEST, address, data, response, value);
    if (response != expected) begin
      fail($sformatf("write of %08h to register %02h got response %0d, expected %0d", data, address, response, expected));
    end
    if (address == CONTROL && !data[0] && response == RESPONSE) enable_sent = 0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] response;
    ring_access(READ_REQUEST, address, 32'h0, response, value);
    if (response != RESPONSE) fail($sformatf("read of register %02h got response %0d", address, response));
  endtask

  // STATUS outside a memory test: enable, protocol_error and reservation_override as the bench expects.
  // The override bit must read set if it was set for certain before the read, and clear if it could not
  // have been set by the end of it.
  task automatic expect_status(string what);
    logic [31:0] value;
    bit set_before;
    set_before = override_set;
    reg_read(STATUS, value);
    if ((value & ~STATUS_RESERVATION_OVERRIDE) != {28'h0, error_sticky, 2'b00, enable_sent}) begin
      fail($sformatf("%s %08h, expected enable %b and protocol_error %b", what, value, enable_sent, error_sticky));
    end
    if (set_before && !value[14]) fail($sformatf("%s %08h: reservation_override clear after a bank was taken as clear", what, value));
    if (!override_possible && value[14]) fail($sformatf("%s %08h: reservation_override set with no bank over the limit", what, value));
  endtask

  // Write 1 to clear. The write meets the core at an edge between request and response: an override at
  // every edge of that span leaves the bit set, and one at some edge of it may.
  task automatic clear_status(logic [31:0] bits);
    clear_every = 1;
    clear_any = 0;
    clear_window = 1;
    reg_write(STATUS, bits);
    clear_window = 0;
    if (bits[3]) error_sticky = 0;
    if (bits[14]) begin
      override_set = clear_every;
      override_possible = clear_any | override_set;
    end
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s (register %02h) reads %0d (%08h), expected %0d (%08h)",
                                          what, address, value, value, expected, expected));
  endtask

  // bring-up and checks shared by the tests
  task automatic write_bases(logic [45:0] values [4]);
    for (int level = 0; level < 4; level++) begin
      reg_write(CTR_BASE_LO + 8'(2 * level), values[level][31:0]);
      reg_write(CTR_BASE_LO + 8'(2 * level + 1), {18'h0, values[level][45:32]});
    end
  endtask

  task automatic program_block(logic [31:0] control);
    write_bases(bases);
    if (config_mem[CONFIG_LIFETIME][7:0] != 8'h40) reg_write(FILTER_LIFETIME, {24'h0, config_mem[CONFIG_LIFETIME][7:0]});
    // the prefetcher clears its tables for 256 cycles after a core reset and drops observations meanwhile
    while (cycle < core_rise_edge + 300) step();
    reg_write(CONTROL, control);
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_edge = 0;
    core_switch_pending = 1;
    ring_fall = 0;
    fork
      begin
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_rise_edge = cycle;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_rise = ring_cycle;
      end
    join
    ring_after_reset();
    step(4);
  endtask

  task automatic drain_body(int timeout);
    int waited;
    waited = 0;
    while (waited < timeout) begin
      step();
      waited++;
      if (offered_index < 0 && accounting_complete() && !chk_valid[0] && !chk_valid[1] && !chk_valid[2] &&
          !chk_valid[3] && !pf_valid && pending[0].size() == 0 && pending[1].size() == 0 &&
          pending[2].size() == 0 && pending[3].size() == 0) begin
        step(48);
        if (!pf_valid && accounting_complete()) return;
      end
    end
    fail($sformatf("not drained after %0d cycles: %0d accepted, %0d presented, %0d transferred", timeout, accepted,
                   presented, transferred));
    accounting_report();
  endtask

  task automatic run_demands(int limit);
    driver_limit = limit;
    driver_on = 1;
    while (next_demand < limit) step();
    driver_on = 0;
  endtask

  task automatic verify_body(bit stall_bounded, bit hits_from_case);
    logic [31:0] value;
    longint stall_most;
    reg_expect(DEMAND_COUNT, counter_start[DEMAND_COUNT[4:0]] + 32'(accepted), "DEMAND_COUNT");
    reg_expect(CHECK_COUNT, counter_start[CHECK_COUNT[4:0]] + 32'(transferred), "CHECK_COUNT");
    reg_expect(MERGE_COUNT, counter_start[MERGE_COUNT[4:0]] + 32'(jobs_total - checks_total), "MERGE_COUNT");
    if (4 * accepted != presented + (jobs_total - checks_total)) fail("checks presented + merges differ from four per demand");
    if (presented != transferred) fail($sformatf("%0d checks presented but %0d transferred", presented, transferred));
    reg_read(STALL_COUNT, value);
    value -= counter_start[STALL_COUNT[4:0]];
    stall_most = stall_exact;
    if (stall_bounded) begin
      stall_most = stall_exact + stall_bound();
      $display("STALL_COUNT %0d, from %0d to %0d by the reservations and waiting jobs (%0d cycles with a reservation)",
               value, stall_exact, stall_most, reservation_log.size());
      if (value < stall_exact || value > stall_most) begin
        fail($sformatf("STALL_COUNT %0d outside %0d to %0d", value, stall_exact, stall_most));
      end
    end else if (value != stall_exact) begin
      fail($sformatf("STALL_COUNT %0d, expected %0d", value, stall_exact));
    end
    reg_read(PREFETCH_HIT_COUNT, value);
    value -= counter_start[PREFETCH_HIT_COUNT[4:0]];
    if (hits_from_case) begin
      if (value < config_mem[CONFIG_HITS_MIN] || value > config_mem[CONFIG_HITS_MAX]) begin
        fail($sformatf("PREFETCH_HIT_COUNT %0d, the model gives %0d to %0d", value, config_mem[CONFIG_HITS_MIN],
                       config_mem[CONFIG_HITS_MAX]));
      end
    end else if (prefetch_mode == PREFETCH_NONE && value != 0) begin
      fail($sformatf("PREFETCH_HIT_COUNT %0d without prefetches", value));
    end else if (value > accepted) begin
      fail($sformatf("PREFETCH_HIT_COUNT %0d above the %0d demands", value, accepted));
    end
    if (prefetch_mode == PREFETCH_EXACT && hits_from_case &&
        prefetch_base + prefetches_taken != longint'(config_mem[CONFIG_PREFETCHES])) begin
      fail($sformatf("%0d prefetches issued, the model gives %0d", prefetch_base + prefetches_taken,
                     config_mem[CONFIG_PREFETCHES]));
    end
    reg_expect(PROTOCOL_ERROR_COUNT, counter_start[PROTOCOL_ERROR_COUNT[4:0]] + 32'(expected_protocol_errors),
               "PROTOCOL_ERROR_COUNT");
    reg_expect(INTEGRITY_FAIL_COUNT, counter_start[INTEGRITY_FAIL_COUNT[4:0]] + 32'(expected_integrity_fails),
               "INTEGRITY_FAIL_COUNT");
    if (expected_integrity_fails > 0) reg_expect(LAST_FAIL, {14'h0, expected_last_fail}, "LAST_FAIL");
    expect_status("STATUS");
    if (error_sticky) reg_expect(ERROR_WORD, {14'h0, expected_error_word}, "ERROR_WORD");
    $display("counters: %0d demands, %0d checks, %0d merges, %0d prefetches, %0d stall cycles at most, %0d protocol errors, %0d engine fails, up to %0d tags outstanding on a port",
             accepted, transferred, jobs_total - checks_total, prefetches_taken, stall_most,
             expected_protocol_errors, expected_integrity_fails, most_outstanding);
  endtask

  int check_request = 0;
  int check_timeout;
  bit check_stall_bounded;
  bit check_hits_from_case;

  always begin
    wait (check_request != 0);
    if (check_request == 1) verify_body(check_stall_bounded, check_hits_from_case);
    else drain_body(check_timeout);
    check_request = 0;
  end

  task automatic verify_counters(bit stall_bounded = 0, bit hits_from_case = 0);
    check_stall_bounded = stall_bounded;
    check_hits_from_case = hits_from_case;
    check_request = 1;
    wait (check_request == 0);
  endtask

  task automatic wait_drained(int timeout);
    check_timeout = timeout;
    check_request = 2;
    wait (check_request == 0);
  endtask

  function automatic string format_rate(longint count, longint cycles);
    return $sformatf("%0.4f", real'(count) / real'(cycles));
  endfunction

  // A counter written on a quiet block counts on from the written value. Starting close to the wrap sets
  // every bit of the sum and then clears it.
  task automatic start_counter(logic [7:0] address, logic [31:0] value);
    reg_write(address, value);
    counter_start[address[4:0]] = value;
  endtask

  // tests
  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    longint start_transferred;
    realtime start_time;
    longint window;
    real demand_rate;
    real check_rate;
    window = 4000;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    driver_limit = demand_total;
    driver_on = 1;
    while (accepted < 500) step();
    start_cycle = cycle;
    start_accepted = accepted;
    start_transferred = transferred;
    start_time = $realtime;
    step(int'(window));
    demand_rate = real'(accepted - start_accepted) / real'(window);
    check_rate = real'(transferred - start_transferred) / real'(window);
    $display("FIGURE demand_rate %0.4f", demand_rate);
    $display("FIGURE check_rate %0.4f", check_rate);
    $display("FIGURE window_start_ns %0.1f", start_time);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (demand_rate < 0.999) fail($sformatf("sustained demand rate %0.4f below one per cycle", demand_rate));
    if (check_rate < 3.996) fail($sformatf("sustained check rate %0.4f below four per cycle", check_rate));
    while (next_demand < demand_total) step();
    driver_on = 0;
    wait_drained(4000);
    verify_counters(0, 1);
  endtask

  task automatic test_quarter();
    longint start_accepted;
    longint start_transferred;
    realtime start_time;
    longint window;
    window = 4000;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    driver_limit = demand_total;
    driver_on = 1;
    while (accepted < 100) step();
    start_accepted = accepted;
    start_transferred = transferred;
    start_time = $realtime;
    step(int'(window));
    $display("FIGURE quarter_start_ns %0.1f", start_time);
    $display("FIGURE quarter_end_ns %0.1f", $realtime);
    $display("quarter load: %s demands and %s checks per cycle", format_rate(accepted - start_accepted, window),
             format_rate(transferred - start_transferred, window));
    if (accepted - start_accepted != window / 4) begin
      fail($sformatf("%0d demands in %0d cycles at one demand every four cycles", accepted - start_accepted, window));
    end
    while (next_demand < demand_total) step();
    driver_on = 0;
    wait_drained(4000);
    verify_counters(0, 1);
  endtask

  task automatic test_idle();
    realtime start_time;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    run_demands(demand_total);
    wait_drained(4000);
    start_time = $realtime;
    for (int index = 0; index < 3000; index++) begin
      step();
      if (!dmd_ready || pf_valid || chk_valid[0] || chk_valid[1] || chk_valid[2] || chk_valid[3] || ring_out_valid) begin
        fail("activity at the ports during the idle window");
        break;
      end
    end
    $display("FIGURE idle_start_ns %0.1f", start_time);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    verify_counters(0, 1);
  endtask

  // one isolated demand; returns the cycles from its accept edge to its first check
  task automatic isolated_demand(int index, int quiet, output longint latency, output longint level0_latency);
    longint seen;
    step(quiet);
    seen = presented;
    driver_limit = index + 1;
    next_demand = index;
    gap_left = 0;
    driver_on = 1;
    while (next_demand <= index) step();
    driver_on = 0;
    while (presented == seen) begin
      step();
      if (cycle > accept_cycle[index] + 200) break;
    end
    latency = last_present_cycle - accept_cycle[index];
    while (presented < seen + 4 && cycle < accept_cycle[index] + 200) step();
    level0_latency = level_present_cycle[0] - accept_cycle[index];
    wait_drained(400);
  endtask

  task automatic test_latency();
    longint latency;
    longint level0_latency;
    longint worst;
    longint best;
    worst = 0;
    best = 1000;
    use_gaps = 0;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    for (int index = 0; index < 24; index++) begin
      isolated_demand(index, index % 3 == 0 ? 400 : (index % 3 == 1 ? 40 : 3), latency, level0_latency);
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
    end
    $display("FIGURE first_check_cycles %0d", worst);
    $display("first check %0d to %0d cycles after the accept edge", best, worst);
    if (worst > 10) fail($sformatf("first check %0d cycles after the accept edge, the specification allows 10", worst));
    verify_counters(0, 1);
  endtask

  task automatic reserve_from(longint first_edge, int bit_index, bit value);
    while (cycle < first_edge - 2) step();
    if (cycle != first_edge - 2) fail("reservation step missed");
    resv_value[bit_index] = value;
  endtask

  task automatic test_reservations();
    longint latency;
    longint level0_latency;
    longint baseline;
    longint accepted_at;
    longint release_edge;
    longint expected_present;
    int reserved_bit;
    int episode_kind;
    longint seen;
    use_gaps = 0;
    resv_mode = 2;
    resv_value = '0;
    power_on();
    start_counter(STALL_COUNT, 32'hFFFF_FF00);
    program_block(32'(config_mem[CONFIG_CONTROL]));

    // unreserved latency of the counter-block job
    baseline = -1;
    for (int index = 0; index < 8; index++) begin
      isolated_demand(index, 30, latency, level0_latency);
      if (baseline < 0) baseline = level0_latency;
      else if (level0_latency != baseline) begin
        fail($sformatf("counter-block job %0d cycles after accept, earlier %0d", level0_latency, baseline));
      end
    end

    // reserved counter-block bank: one stall cycle per cycle of delay
    for (int index = 8; index < marks[0]; index++) begin
      reserved_bit = job_reservation_bit(job_mem[4 * index]);
      episode_kind = index % 4;
      step(30);
      if (episode_kind == 0) resv_value[reserved_bit] = 1'b1;
      if (episode_kind == 3) resv_value[(reserved_bit & ~3) | ((reserved_bit + 1) & 3)] = 1'b1;
      step(4);
      seen = level_present_cycle[0];
      driver_limit = index + 1;
      next_demand = index;
      gap_left = 0;
      driver_on = 1;
      while (next_demand <= index) step();
      driver_on = 0;
      accepted_at = accept_cycle[index];
      expected_present = accepted_at + baseline;
      if (episode_kind == 1) reserve_from(accepted_at + baseline - 1, reserved_bit, 1'b1);
      if (episode_kind == 2) reserve_from(accepted_at + baseline, reserved_bit, 1'b1);
      if (episode_kind == 0 || episode_kind == 1) begin
        release_edge = accepted_at + baseline + 4 + longint'($urandom % 24);
        reserve_from(release_edge, reserved_bit, 1'b0);
        expected_present = release_edge + 1;
        stall_exact += expected_present - (accepted_at + baseline);
      end
      while (level_present_cycle[0] == seen && cycle < accepted_at + 200) step();
      if (level_present_cycle[0] != expected_present) begin
        fail($sformatf("reservation case %0d: counter-block check at edge %0d, expected %0d (accepted at %0d)",
                       episode_kind, level_present_cycle[0], expected_present, accepted_at));
      end
      resv_value = '0;
      wait_drained(400);
    end
    verify_counters();

    // random reservations under random engine readiness
    resv_mode = 1;
    resv_percent = 20;
    stall_counting = 1;
    latency_min = 10;
    latency_max = 50;
    for (int port = 0; port < 4; port++) ready_percent[port] = 70;
    next_demand = marks[0];
    gap_left = 0;
    use_gaps = 1;
    run_demands(demand_total);
    resv_mode = 0;
    for (int port = 0; port < 4; port++) ready_percent[port] = 100;
    wait_drained(6000);
    stall_counting = 0;
    verify_counters(1);
    if (reservation_log.size() == 0) fail("no reservation reached the scheduler");
  endtask

  task automatic test_reservation_hold();
    bit never_release;
    int hold_low;
    never_release = $test$plusargs("resv_forever");
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    next_demand = 0;
    hold_episodes(HOLD_EPISODES, never_release, 1, hold_low);
    boundary_hold(hold_low);
    override_with_waiting_job();
    override_every_bank();
    override_while_idle();
    override_in_memory_test_mode();
    override_and_core_reset();

    // the first episodes again, for a controller that never lets go
    program_block(32'(config_mem[CONFIG_CONTROL]));
    next_demand = 0;
    hold_episodes(2, 1, 0, hold_low);
    $display("reservation limit: %0d edges with a bank taken as clear", override_edges);
  endtask

  // demands up to a limit, failing on a long time without an accept
  task automatic run_watched(int limit, inout longint longest_gap);
    longint progress_cycle;
    longint seen;
    int hang_cycles;
    hang_cycles = 2000;
    progress_cycle = cycle;
    seen = accepted;
    driver_limit = limit;
    driver_on = 1;
    while (next_demand < limit) begin
      step();
      if (accepted != seen) begin
        if (cycle - progress_cycle > longest_gap) longest_gap = cycle - progress_cycle;
        seen = accepted;
        progress_cycle = cycle;
      end else if (cycle - progress_cycle >= hang_cycles) begin
        fail($sformatf("hang: no demand accepted in %0d cycles, bank %0d held for demand %0d, %0d of %0d accepted",
                       hang_cycles, held_bit, held_read, accepted, demand_total));
        finish_bench();
      end
    end
    driver_on = 0;
  endtask

  // The controller reserves the bank of a read from the first demand of the burst before it until a few
  // cycles after the read is accepted. The burst fills that bank's queue behind a skipped head, so
  // dmd_ready falls with the read still waiting. A controller that keeps the limit lets the block on by
  // its release, and one that never lets go by the block's own limit. hold_low returns the low edges of
  // the first window in which the controller let go.
  task automatic hold_episodes(int episodes, bit never_release, bit figures, output int hold_low);
    logic [45:0] line;
    longint episode_start;
    longint longest_gap;
    longint start_accepted;
    longint demand_cycles;
    longint overrides_before;
    int releases_before;
    resv_forever = never_release;
    resv_mode = 3;
    stall_counting = 1;
    longest_gap = 0;
    demand_cycles = 0;
    hold_low = -1;
    start_accepted = accepted;
    for (int episode = 0; episode < episodes; episode++) begin
      held_read = marks[episode];
      line = demand_mem[held_read][45:0];
      held_bit = int'(line[2:0]) * 4 + int'(line[4:3]);
      releases_before = resv_releases;
      overrides_before = override_edges;
      release_window[held_bit] = -1;
      episode_start = cycle;
      run_watched(held_read + 1, longest_gap);
      demand_cycles += cycle - episode_start;
      if (never_release) begin
        if (override_edges == overrides_before) fail($sformatf("episode %0d: bank %0d never taken as clear", episode, held_bit));
      end else begin
        if (resv_releases == releases_before) begin
          fail($sformatf("episode %0d: dmd_ready never stayed low for the limit, so the held queue did not fill", episode));
        end
        if (override_edges != overrides_before) fail($sformatf("episode %0d: a bank taken as clear under the limit", episode));
      end
      while (cycle < accept_cycle[held_read] + held_access) step();
      if (hold_low < 0) hold_low = release_window[held_bit];
    end
    held_read = -1;
    resv_mode = 0;
    resv_forever = 0;
    if (figures) begin
      $display("FIGURE hold_releases %0d", resv_releases);
      $display("FIGURE hold_longest_gap_cycles %0d", longest_gap);
      $display("FIGURE hold_demand_rate %s", format_rate(accepted - start_accepted, demand_cycles));
    end
    wait_drained(4000);
    stall_counting = 0;
    verify_counters(1);
  endtask

  // A read waits in bank X while a burst into bank Y pulls dmd_ready low. The controller holds X as long
  // as the limit allows and lets go of Y early, so that dmd_ready rises again. The attempt that counts
  // ends the window exactly: high at edge 0, low at 1 to 16, high at 17, X held at 1 to 17. X must then
  // be honoured at every one of those edges, with no override. Y's hold is set from the window of the
  // attempt before, since a release at edge r brings dmd_ready up a fixed number of edges later.
  task automatic boundary_hold(int hold_low);
    int rest;
    int first;
    int waiting_bit;
    int burst_bit;
    longint longest_gap;
    longint ready_edge;
    bit reached;
    rest = hold_low > RESV_LIMIT ? 2 * RESV_LIMIT - hold_low : RESV_LIMIT / 2;
    reached = 0;
    longest_gap = 0;
    clear_status(STATUS_RESERVATION_OVERRIDE);
    resv_mode = 2;
    resv_value = '0;
    stall_counting = 1;
    for (int attempt = 0; attempt < BOUNDARY_ATTEMPTS && !reached; attempt++) begin
      if (rest < 1) rest = 1;
      if (rest > RESV_LIMIT) rest = RESV_LIMIT;
      first = marks[HOLD_EPISODES + attempt];
      waiting_bit = job_reservation_bit(job_mem[4 * first]);
      burst_bit = job_reservation_bit(job_mem[4 * (first + 1)]);
      watched_job = job_mem[4 * first];
      watched_presented = -1;
      boundary_edge[waiting_bit] = -1;
      release_window[burst_bit] = -1;
      resv_low_limit[burst_bit] = rest;
      resv_value[waiting_bit] = 1'b1;
      resv_value[burst_bit] = 1'b1;
      step(4);
      next_demand = first;
      gap_left = 0;
      held_bit = burst_bit;
      held_read = first + BURST;
      run_watched(first + BURST + 1, longest_gap);
      held_read = -1;
      step(8);
      resv_value = '0;
      resv_low_limit[burst_bit] = RESV_LOW_LIMIT;
      wait_drained(4000);
      ready_edge = boundary_edge[waiting_bit];
      if (ready_edge >= 0 && watched_presented > ready_edge - RESV_LIMIT) begin
        if (watched_presented <= ready_edge + 1) begin
          fail($sformatf("bank %0d held at edges %0d to %0d, dmd_ready low at the 16 before the last, but its job %014h presented at edge %0d",
                         waiting_bit, ready_edge - RESV_LIMIT, ready_edge, watched_job, watched_presented));
        end
        reached = 1;
        $display("boundary: bank %0d held at edges %0d to %0d with dmd_ready low at 16 of them, its job presented at edge %0d (attempt %0d, burst bank released after %0d low edges)",
                 waiting_bit, ready_edge - RESV_LIMIT, ready_edge, watched_presented, attempt, rest);
      end else begin
        $display("boundary attempt %0d: burst bank released after %0d low edges, window of %0d", attempt, rest,
                 release_window[burst_bit]);
      end
      if (release_window[burst_bit] > 0) rest += RESV_LIMIT - release_window[burst_bit];
    end
    watched_job = '0;
    resv_mode = 0;
    if (!reached) fail($sformatf("no hold ended at the edge where dmd_ready rose after 16 low edges in %0d attempts", BOUNDARY_ATTEMPTS));
    stall_counting = 0;
    verify_counters(1);
    if (override_possible) fail("a bank taken as clear in the boundary attempts");
  endtask

  // A read waits in a held bank. CONTROL.enable is cleared, dmd_ready falls, and the controller keeps the
  // bank past the limit: the job must be presented at the edge after the 17th low sample, and every
  // cycle until then is a stall cycle.
  task automatic override_with_waiting_job();
    longint latency;
    longint level0_latency;
    longint baseline;
    longint accepted_at;
    longint masked_edge;
    longint seen;
    int index;
    int reserved_bit;
    index = marks[HOLD_EPISODES + BOUNDARY_ATTEMPTS];
    use_gaps = 0;
    resv_mode = 2;
    resv_value = '0;
    baseline = -1;
    for (int count = 0; count < 2; count++) begin
      isolated_demand(index, 30, latency, level0_latency);
      if (baseline < 0) baseline = level0_latency;
      else if (level0_latency != baseline) fail($sformatf("counter-block job %0d cycles after accept, earlier %0d", level0_latency, baseline));
      index++;
    end

    start_counter(STALL_COUNT, 32'h0000_0040);
    stall_exact = 0;
    reserved_bit = job_reservation_bit(job_mem[4 * index]);
    resv_forever = 1;
    resv_value[reserved_bit] = 1'b1;
    step(4);
    first_masked[reserved_bit] = -1;
    seen = level_present_cycle[0];
    driver_limit = index + 1;
    next_demand = index;
    gap_left = 0;
    driver_on = 1;
    while (next_demand <= index) step();
    driver_on = 0;
    accepted_at = accept_cycle[index];
    step(20);
    reg_write(CONTROL, 32'h0);
    while (level_present_cycle[0] == seen && cycle < accepted_at + 600) step();
    masked_edge = first_masked[reserved_bit];
    if (masked_edge < 0) begin
      fail($sformatf("bench model: bank %0d never taken as clear while held with dmd_ready low", reserved_bit));
    end else if (level_present_cycle[0] == seen) begin
      fail($sformatf("held bank %0d taken as clear at edge %0d, its counter-block job not presented by edge %0d", reserved_bit,
                     masked_edge, cycle));
    end else begin
      if (level_present_cycle[0] != masked_edge + 1) begin
        fail($sformatf("held bank %0d taken as clear at edge %0d, its counter-block job presented at edge %0d", reserved_bit,
                       masked_edge, level_present_cycle[0]));
      end
      stall_exact += masked_edge + 1 - (accepted_at + baseline);
      $display("override: bank %0d taken as clear at edge %0d, its job presented at edge %0d, %0d stall cycles", reserved_bit,
               masked_edge, level_present_cycle[0], stall_exact);
    end
    step(30);
    resv_value = '0;
    resv_forever = 0;
    step(4);
    reg_write(CONTROL, 32'(config_mem[CONFIG_CONTROL]));
    wait_drained(400);
    verify_counters();
    if (!override_set) fail("bank taken as clear, but the bench expects no override");
    resv_mode = 0;
  endtask

  // A read waits in each of the 32 banks, all held while dmd_ready is high. CONTROL.enable is cleared and
  // the controller keeps every bank past the limit, so every job must be presented while all are still
  // held, and none before the edge after the 17th sample.
  task automatic override_every_bank();
    int first;
    longint masked_edge;
    longint waited;
    longint presented_before;
    first = marks[HOLD_EPISODES + BOUNDARY_ATTEMPTS + 1];
    resv_mode = 2;
    resv_forever = 1;
    resv_value = '1;
    // STALL_COUNT was last written on a quiet block, so only the cycles from here on are bounded
    reservation_log.delete();
    stall_counting = 1;
    step(4);
    for (int bank = 0; bank < 32; bank++) first_masked[bank] = -1;
    next_demand = first;
    gap_left = 0;
    run_demands(first + 32);
    step(20);
    presented_before = presented;
    reg_write(CONTROL, 32'h0);
    for (waited = 0; waited < 600 && !(first_masked[0] >= 0 && accounting_complete()); waited++) step();
    masked_edge = first_masked[0];
    for (int bank = 0; bank < 32; bank++) begin
      if (first_masked[bank] != masked_edge) fail($sformatf("bench model: bank %0d taken as clear at edge %0d, bank 0 at %0d", bank,
                                                          first_masked[bank], masked_edge));
    end
    if (!accounting_complete()) begin
      fail($sformatf("every bank held past the limit since edge %0d, but jobs still wait at edge %0d", masked_edge, cycle));
      accounting_report();
    end
    $display("override of every bank at edge %0d, %0d jobs presented by edge %0d", masked_edge, presented - presented_before,
             cycle);
    resv_value = '0;
    resv_forever = 0;
    step(4);
    reg_write(CONTROL, 32'(config_mem[CONFIG_CONTROL]));
    wait_drained(400);
    stall_counting = 0;
    verify_counters(1);
    resv_mode = 0;
  endtask

  // Banks held at edges first_a to last_a and first_b to last_b, counted from an edge with dmd_ready low
  // and no sample of them since it was last high. CONTROL.enable stays clear, the queues are empty and
  // the ring is quiet, so the register file's clock is stopped when the override comes.
  task automatic idle_pattern(logic [31:0] banks, int first_a, int last_a, int first_b, int last_b, bit expected,
                              int quiet = 100);
    reg_write(CONTROL, CONTROL_ENABLE);
    reg_write(CONTROL, 32'h0);
    step(60);
    for (int edge_index = 1; edge_index <= 40; edge_index++) begin
      resv_value = ((edge_index >= first_a && edge_index <= last_a) || (edge_index >= first_b && edge_index <= last_b)) ?
                   banks : '0;
      step();
    end
    resv_value = '0;
    step(quiet);
    if (override_set != expected || override_possible != expected) begin
      fail($sformatf("bench model: banks %08h held at edges %0d to %0d and %0d to %0d give override %b, the specification %b",
                     banks, first_a, last_a, first_b, last_b, override_set, expected));
    end
    expect_status($sformatf("STATUS after banks %08h held at edges %0d to %0d and %0d to %0d", banks, first_a, last_a,
                            first_b, last_b));
    if (expected) clear_status(STATUS_RESERVATION_OVERRIDE);
  endtask

  task automatic override_while_idle();
    int bit_index;
    bit_index = int'($urandom % 32);
    resv_mode = 2;
    resv_value = '0;
    resv_forever = 1;
    clear_status(STATUS_RESERVATION_OVERRIDE);
    idle_pattern(32'(1) << bit_index, 1, 17, 0, 0, 1);
    expect_status("STATUS after reservation_override was cleared");
    idle_pattern(32'(1) << bit_index, 1, 8, 21, 30, 1);
    idle_pattern(32'(1) << ((bit_index + 7) % 32), 1, 20, 0, 0, 1);

    // every bank at once within the limit, and each alone one sample over it after a gap
    idle_pattern('1, 1, 16, 0, 0, 0);
    idle_pattern('1, 1, 8, 21, 28, 0);
    for (int bank = 0; bank < 32; bank++) idle_pattern(32'(1) << bank, 1, 8, 21, 29, 1, 10);

    // each sticky bit clears alone
    resv_value[bit_index] = 1'b1;
    step(20);
    resv_value[bit_index] = 1'b0;
    inject_result(1, {8'h00, 2'd1, 6'd33});
    step(20);
    expect_status("STATUS with both sticky bits set");
    clear_status(STATUS_PROTOCOL_ERROR);
    expect_status("STATUS after protocol_error was cleared");
    inject_result(2, {8'h3C, 2'd2, 6'd9});
    step(20);
    clear_status(STATUS_RESERVATION_OVERRIDE);
    expect_status("STATUS after reservation_override was cleared");
    clear_status(STATUS_PROTOCOL_ERROR);

    // an override at every edge of the clearing write keeps the bit
    resv_value[bit_index] = 1'b1;
    step(20);
    clear_status(STATUS_RESERVATION_OVERRIDE);
    if (!override_set) fail("bench model: bank held past the limit through a clear, but no override at every edge");
    expect_status("STATUS after a clear while a bank was held past the limit");
    resv_value[bit_index] = 1'b0;
    step(4);

    // kept through a ring reset
    ring_reset(4);
    ring_after_reset();
    expect_status("STATUS after a ring reset");
    clear_status(STATUS_RESERVATION_OVERRIDE);
    expect_status("STATUS after reservation_override was cleared");
    resv_forever = 0;
  endtask

  // With mbist_mode high dmd_ready is low even with CONTROL.enable set, and the count goes on as before.
  // The core reset that follows ends the mode.
  task automatic override_in_memory_test_mode();
    int bit_index;
    bit_index = int'($urandom % 32);
    resv_mode = 2;
    resv_value = '0;
    resv_forever = 1;
    reg_write(CONTROL, CONTROL_ENABLE);
    mbist_mode = 1'b1;
    step(10);
    resv_value[bit_index] = 1'b1;
    step(RESV_LIMIT);
    resv_value[bit_index] = 1'b0;
    step(20);
    if (override_possible) fail("bench model: override from 16 samples with mbist_mode high");
    expect_status("STATUS after 16 samples with mbist_mode high");
    resv_value[bit_index] = 1'b1;
    step();
    resv_value[bit_index] = 1'b0;
    step(20);
    if (!override_set) fail("bench model: no override from 17 samples with mbist_mode high");
    expect_status("STATUS after 17 samples with mbist_mode high");
    mbist_mode = 1'b0;
    reg_write(CONTROL, 32'h0);
    resv_forever = 0;
  endtask

  // Every bank stays held through a core reset and for the 16 edges after its rise, which a controller
  // may do. The reset clears the status bit and the counts, so the block must not take a bank as clear;
  // six more samples then reach the limit.
  task automatic override_and_core_reset();
    resv_mode = 2;
    resv_forever = 1;
    resv_value = '1;
    step(30);
    if (!override_set) fail("bench model: banks held past the limit, but no override");
    core_reset(16);
    while (cycle < core_rise_edge + 15) step();
    resv_value = '0;
    step(20);
    if (override_possible) fail("bench model: override possible from 16 samples after a core reset");
    expect_status("STATUS after a core reset with every bank held through it");
    resv_value = '1;
    step(6);
    resv_value = '0;
    step(20);
    if (!override_set) fail("bench model: no override from 22 samples after a core reset");
    expect_status("STATUS after the bank reached the limit after a core reset");
    verify_counters();
    clear_status(STATUS_RESERVATION_OVERRIDE);
    expect_status("STATUS after reservation_override was cleared");
    resv_forever = 0;
    resv_mode = 0;
  endtask

  // two passes, the second from a core reset with the next seed, so that its phases start on other ports
  task automatic test_backpressure();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    backpressure_pass(seed);
    core_reset(16);
    void'($urandom(seed + 1));
    step(20);
    program_block(32'(config_mem[CONFIG_CONTROL]));
    next_demand = 0;
    gap_left = 0;
    backpressure_pass(seed + 1);
  endtask

  task automatic backpressure_pass(int seed);
    int phase;
    resv_mode = 1;
    resv_percent = 8;
    stall_counting = 1;
    pf_ready_percent = 40;
    latency_min = 4;
    latency_max = 90;
    fail_status_percent = 2;
    idle_percent = 10;
    driver_limit = demand_total;
    driver_on = 1;
    phase = 0;
    while (next_demand < demand_total) begin
      for (int port = 0; port < 4; port++) begin
        case ((phase + port + seed) % 5)
          0: ready_percent[port] = 90;
          1: ready_percent[port] = 50;
          2: ready_percent[port] = 15;
          3: ready_percent[port] = 0;
          default: ready_percent[port] = 100;
        endcase
      end
      // every fourth phase returns results so late that a port runs out of tags
      latency_min = (phase % 4 == 3) ? 150 : 4;
      latency_max = (phase % 4 == 3) ? 160 : 90;
      step(300);
      phase++;
    end
    driver_on = 0;
    for (int port = 0; port < 4; port++) ready_percent[port] = 100;
    pf_ready_percent = 100;
    resv_mode = 0;
    wait_drained(8000);
    stall_counting = 0;
    verify_counters(1);
    if (prefetches_taken == 0) fail("no prefetch was issued");
  endtask

  task automatic test_streams();
    longint first_cycle;
    longint first_accepted;
    longint release_cycle;
    longint earlier;
    int missing;
    logic [31:0] merges;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));

    // line-by-line reads hold one demand per cycle
    driver_limit = marks[1];
    driver_on = 1;
    while (accepted < 64) step();
    first_cycle = cycle;
    first_accepted = accepted;
    while (next_demand < marks[1]) step();
    driver_on = 0;
    $display("FIGURE stream_demand_rate %s", format_rate(accepted - first_accepted, cycle - first_cycle));
    if (accepted - first_accepted != cycle - first_cycle) begin
      fail($sformatf("sequential stream: %0d demands in %0d cycles", accepted - first_accepted, cycle - first_cycle));
    end
    wait_drained(4000);
    check_checkpoint(1);
    reg_read(MERGE_COUNT, merges);
    if (merges == 0) fail("sequential stream without merges");

    // one queue holds every job and is granted in every cycle
    for (int port = 0; port < 4; port++) ready_percent[port] = 0;
    driver_limit = marks[2];
    driver_on = 1;
    step(400);
    for (int port = 0; port < 4; port++) ready_percent[port] = 100;
    release_cycle = cycle;
    step(12);
    missing = 0;
    for (int index = 0; index < 100; index++) begin
      earlier = group_presentations[0];
      step();
      if (group_presentations[0] != earlier + 1) missing++;
    end
    if (missing != 0) fail($sformatf("queue 0 missed %0d of 100 cycles while holding jobs", missing));
    while (next_demand < marks[2]) step();
    driver_on = 0;
    wait_drained(4000);

    // grants rotate over every backlogged queue
    fairness(marks[3], 8'hFF);
    fairness(marks[4], 8'h1F);
    fairness(marks[5], 8'hF8);
    fairness(marks[6], 8'h77);
    fairness(marks[7], 8'hFB);
    verify_counters(0, 1);
  endtask

  // unstarted runs of a queue accepted by a given edge
  function automatic int backlog(int group, longint accepted_by);
    int count;
    count = 0;
    for (int level = 0; level < 4; level++) begin
      for (int index = lane_started[group][level] ? 1 : 0; index < lanes[group][level].size(); index++) begin
        if (lanes[group][level][index].last_accept <= accepted_by) count++;
      end
    end
    return count;
  endfunction

  // The queues of the given groups fill while no engine is ready. Once every engine is ready and no
  // more demands arrive, each of the E queues must be granted in at least one of any two cycles, and
  // exactly four times in any E cycles in which all of them hold jobs.
  task automatic fairness(int limit, logic [7:0] groups);
    longint seen [8];
    int quiet [8];
    logic [7:0] granted [8];
    int size;
    int steady;
    int checked;
    int worst;
    size = $countones(groups);
    for (int port = 0; port < 4; port++) ready_percent[port] = 0;
    driver_limit = limit;
    driver_on = 1;
    step(300);
    driver_on = 0;
    for (int port = 0; port < 4; port++) ready_percent[port] = 100;
    step(12);
    for (int group = 0; group < 8; group++) begin
      seen[group] = group_presentations[group];
      quiet[group] = 0;
      granted[group] = '0;
    end
    steady = 0;
    checked = 0;
    worst = 0;
    for (int index = 0; index < 100; index++) begin
      bit all_backlogged;
      step();
      all_backlogged = 1;
      for (int group = 0; group < 8; group++) begin
        if (!groups[group]) continue;
        quiet[group] = group_presentations[group] == seen[group] ? quiet[group] + 1 : 0;
        granted[group] = {granted[group][6:0], group_presentations[group] != seen[group]};
        seen[group] = group_presentations[group];
        if (backlog(group, cycle - 30) < 8) begin
          all_backlogged = 0;
        end else if (quiet[group] > worst) begin
          worst = quiet[group];
          if (worst >= 2) fail($sformatf("queue %0d holds jobs and got no grant in %0d cycles", group, worst));
        end
      end
      steady = all_backlogged ? steady + 1 : 0;
      if (all_backlogged) checked++;
      if (steady >= size) begin
        for (int group = 0; group < 8; group++) begin
          if (groups[group] && $countones(granted[group] & 8'((9'd1 << size) - 9'd1)) != (size < 4 ? size : 4)) begin
            fail($sformatf("queue %0d granted %0d times in %0d cycles with %0d queues backlogged", group,
                           $countones(granted[group] & 8'((9'd1 << size) - 9'd1)), size, size));
          end
        end
      end
    end
    $display("queues %08b backlogged in %0d of 100 cycles, at most %0d cycles in a row without a grant", groups,
             checked, worst);
    if (checked < 60) fail($sformatf("queues %08b backlogged in only %0d of 100 cycles", groups, checked));
    driver_on = 1;
    while (next_demand < limit) step();
    driver_on = 0;
    wait_drained(4000);
  endtask

  // prefetches and prefetch hits of the demands before a mark, against the model
  task automatic check_checkpoint(int index);
    logic [31:0] value;
    reg_read(PREFETCH_HIT_COUNT, value);
    value -= counter_start[PREFETCH_HIT_COUNT[4:0]];
    if (value < checkpoint_mem[index][31:16] || value > checkpoint_mem[index][47:32]) begin
      fail($sformatf("PREFETCH_HIT_COUNT %0d before demand %0d, the model gives %0d to %0d", value,
                     checkpoint_mem[index][15:0], checkpoint_mem[index][31:16], checkpoint_mem[index][47:32]));
    end
    if (prefetches_taken != longint'(checkpoint_mem[index][63:48])) begin
      fail($sformatf("%0d prefetches before demand %0d, the model gives %0d", prefetches_taken,
                     checkpoint_mem[index][15:0], checkpoint_mem[index][63:48]));
    end
  endtask

  task automatic test_prefetch();
    logic [31:0] held_control;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    foreach (marks[index]) begin
      run_demands(marks[index]);
      if (pf_ready_percent == 0) take_held_prefetches(held_control);
      else wait_drained(4000);
      check_checkpoint(index);
      if (marks[index] == int'(config_mem[CONFIG_HOLD_PREFETCHES])) begin
        pf_ready_percent = 0;
        held_control = CONTROL_ENABLE;
      end
      if (marks[index] == int'(config_mem[CONFIG_HOLD_ALL])) begin
        pf_ready_percent = 0;
        held_control = 32'h0;
      end
      if (marks[index] == int'(config_mem[CONFIG_RESET])) begin
        verify_counters();
        core_reset(16);
        step(20);
        prefetch_base = longint'(config_mem[CONFIG_PREFETCHES_BEFORE_RESET]);
        program_block(32'(config_mem[CONFIG_CONTROL]));
      end
    end
    run_demands(demand_total);
    wait_drained(4000);
    verify_counters(0, 1);
  endtask

  // prefetches wait in the output slice while pf_ready is low, and are presented after the enables are
  // cleared
  task automatic take_held_prefetches(logic [31:0] control);
    int waited;
    waited = 0;
    while (waited < 4000 && !(accounting_complete() && pending[0].size() == 0 && pending[1].size() == 0 &&
                              pending[2].size() == 0 && pending[3].size() == 0)) begin
      step();
      waited++;
    end
    step(50);
    if (!pf_valid) fail("no prefetch waits in the output slice while pf_ready is low");
    reg_write(CONTROL, control);
    step(20);
    pf_ready_percent = 100;
    wait_drained(4000);
    reg_write(CONTROL, 32'(config_mem[CONFIG_CONTROL]));
  endtask

  task automatic resume_traffic(int count);
    int limit;
    limit = next_demand + count;
    if (limit > demand_total) begin
      fail("case too short");
      limit = demand_total;
    end
    driver_limit = limit;
    driver_on = 1;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] response;
    logic [47:0] frame;
    bit received;
    logic [31:0] previous;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    latency_min = 20;
    latency_max = 40;
    for (int port = 0; port < 4; port++) ready_percent[port] = 85;

    // core reset alone in mid-traffic, with results in flight and a demand offered throughout
    resume_traffic(400);
    step(300);
    results_across_reset = 1;
    core_reset(16);
    results_across_reset = 0;
    ring_access(READ_REQUEST, STATUS, 32'h0, response, value);
    if (response == RESPONSE && value != 32'h0) fail($sformatf("STATUS %08h right after a core reset", value));
    step(40);
    if (accepted != 0) fail("demand accepted after a core reset before CONTROL.enable");
    program_block(32'(config_mem[CONFIG_CONTROL]));
    while (next_demand < driver_limit) step();
    driver_on = 0;
    wait_drained(4000);
    verify_counters();

    // ring reset alone in mid-traffic; core traffic and registers carry on
    resume_traffic(400);
    step(100);
    ring_reset(4);
    ring_after_reset();
    reg_read(CONTROL, value);
    if (value[1:0] != config_mem[CONFIG_CONTROL][1:0]) fail($sformatf("CONTROL %08h after a ring reset", value));
    while (next_demand < driver_limit) step();
    driver_on = 0;
    wait_drained(4000);
    verify_counters();
    reg_expect(CTR_BASE_LO, bases[0][31:0], "CTR_BASE_LO after a ring reset");

    // both resets together in mid-traffic
    resume_traffic(400);
    step(150);
    results_across_reset = 1;
    fork
      core_reset(16);
      ring_reset(4);
    join
    results_across_reset = 0;
    ring_after_reset();
    ring_access(READ_REQUEST, STATUS, 32'h0, response, value);
    if (response == RESPONSE && value[0]) fail("STATUS.enable set after a core reset");
    program_block(32'(config_mem[CONFIG_CONTROL]));
    while (next_demand < driver_limit) step();
    driver_on = 0;
    wait_drained(4000);
    verify_counters();

    // a long core reset: the ring node answers with an error response
    fork
      core_reset(200);
      begin
        step(60);
        ring_access(WRITE_REQUEST, FILTER_LIFETIME, 32'h11, response, value);
        if (response != ERROR_RESPONSE) fail("ring write during a core reset got no error response");
      end
    join
    step(8);
    reg_expect(FILTER_LIFETIME, 32'h40, "FILTER_LIFETIME after a refused write");

    // core reset in each cycle of a ring transfer: the write is lost, never replayed
    for (int offset = 0; offset < 64; offset++) begin
      ring_sequence++;
      ring_received.delete();
      ring_expecting = 1;
      fork
        ring_send(ring_frame(32'h55, FILTER_LIFETIME, 4'd0, WRITE_REQUEST, ring_sequence));
        begin
          @(posedge ring_in_valid);
          repeat (offset) @(negedge core_clk);
          core_reset(16);
        end
      join
      ring_receive(frame, received, 200);
      if (!received) fail($sformatf("core reset %0d core cycles into a ring write: no response", offset));
      else if (frame[47:46] != ring_sequence || frame[39:32] != FILTER_LIFETIME || frame[45:44] < 2'd2) begin
        fail($sformatf("core reset %0d core cycles into a ring write: response %012h", offset, frame));
      end
      ring_expecting = 0;
      if (offset % 4 == 0) begin
        ring_access(READ_REQUEST, FILTER_LIFETIME, 32'h0, response, value);
        if (response == RESPONSE && value != 32'h40) fail($sformatf("write replayed after a core reset at offset %0d", offset));
      end
      repeat (4) @(negedge ring_clk);
      reg_expect(FILTER_LIFETIME, 32'h40, $sformatf("FILTER_LIFETIME after a core reset at offset %0d", offset));
    end

    // a write that reaches the node in the ring cycles around the rise of core_rst_n, at several phases of
    // the two clocks
    for (int phase = 0; phase < 16; phase++) begin
      for (int offset = -2; offset <= 3; offset++) begin
        step(phase);
        ring_write_at_core_rise(offset);
      end
    end

    // ring reset in each cycle of a ring transfer: the old value or the new one, and no late response
    previous = 32'h40;
    for (int offset = 0; offset < 14; offset++) begin
      ring_sequence++;
      ring_received.delete();
      ring_expecting = 1;
      ring_send(ring_frame(32'h20 + offset, FILTER_LIFETIME, 4'd0, WRITE_REQUEST, ring_sequence));
      repeat (offset) @(negedge ring_clk);
      fork
        ring_reset(4);
        begin
          repeat (2) @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = ring_frame(32'h7E, FILTER_LIFETIME, 4'd0, WRITE_REQUEST, 2'd0);
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
      join
      ring_after_reset();
      ring_access(READ_REQUEST, FILTER_LIFETIME, 32'h0, response, value);
      if (response != RESPONSE) fail($sformatf("read in the first cycle after a ring reset got response %0d", response));
      if (value != previous && value != 32'h20 + offset) begin
        fail($sformatf("ring reset %0d cycles into a write: FILTER_LIFETIME %02h", offset, value));
      end
      repeat (20) @(negedge ring_clk);
      reg_expect(FILTER_LIFETIME, value, "FILTER_LIFETIME some time after a ring reset");
      previous = value;
    end

    // traffic once more after every reset
    step(10);
    reg_write(CONTROL, 32'h0);
    core_reset(16);
    step(20);
    program_block(32'(config_mem[CONFIG_CONTROL]));
    resume_traffic(300);
    while (next_demand < driver_limit) step();
    driver_on = 0;
    wait_drained(4000);
    verify_counters();
  endtask

  // A write whose frame the node registers at the ring edge `offset` edges after the first one that follows
  // the rise of core_rst_n. Before that edge the core is in reset and the write must get an error
  // response; from the edge after it on it must be performed; at that edge either is allowed.
  task automatic ring_write_at_core_rise(int offset);
    realtime rise_time;
    realtime target;
    logic [47:0] frame;
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] data;
    bit received;
    data = 32'h80 + 32'(offset + 8);
    ring_sequence++;
    ring_received.delete();
    ring_received_cycle.delete();
    ring_expecting = 1;
    fork
      core_reset(16);
      begin
        @(negedge core_clk);
        rise_time = $realtime + 32.0 * core_half;
        target = RING_PHASE + 2.0 * ring_half * ($floor((rise_time - RING_PHASE) / (2.0 * ring_half)) + 1.0 + offset);
        #(target - ring_half - 0.5 - $realtime);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = ring_frame(data, FILTER_LIFETIME, 4'd0, WRITE_REQUEST, ring_sequence);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join
    ring_receive(frame, received, 200);
    ring_expecting = 0;
    if (!received || frame[47:46] != ring_sequence || frame[39:32] != FILTER_LIFETIME || frame[45:44] < 2'd2 ||
        frame[31:0] != 32'h0) begin
      fail($sformatf("write at ring edge %0d after the core reset's rise: response %012h", offset, frame));
    end
    response = frame[45:44];
    if (verbose) $display("write at ring edge %0d after the core reset rose, %0.3f ns after it: response %0d", offset,
                          target - 2.0 * ring_half * offset - rise_time, response);
    if (offset < 0 && response != ERROR_RESPONSE) fail($sformatf("write at ring edge %0d of the core reset's rise performed", offset));
    if (offset > 0 && response != RESPONSE) fail($sformatf("write at ring edge %0d after the core reset's rise refused", offset));
    repeat (4) @(negedge ring_clk);
    reg_read(FILTER_LIFETIME, value);
    if (value != (response == RESPONSE ? data : 32'h40)) begin
      fail($sformatf("FILTER_LIFETIME %02h after response %0d to a write of %02h at the core reset's rise", value,
                     response, data));
    end
  endtask

  task automatic inject_result(int port, logic [15:0] data);
    result_t result;
    result.due = cycle + 2;
    result.data = data;
    result.kind = RESULT_PROTOCOL_ERROR;
    pending[port].push_back(result);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] response;
    logic [7:0] address;
    logic [31:0] pattern;
    logic [31:0] mask;
    int kind;
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      kind = int'(register_mem[index][79:72]);
      address = register_mem[index][71:64];
      mask = register_mem[index][31:0];
      reg_expect(address, register_mem[index][63:32], "reset value");
      pattern = $urandom;
      case (kind)
        KIND_READ_ONLY: begin
          reg_write(address, pattern, ERROR_RESPONSE);
          reg_expect(address, register_mem[index][63:32], "read-only register after a write");
        end
        KIND_STATUS: begin
          reg_write(address, pattern);
          reg_expect(address, 32'h0, "STATUS after a write");
        end
        KIND_CONTROL: begin
          reg_write(address, 32'hFFFF_FFFE);
          reg_expect(address, 32'h2, "CONTROL written without enable");
          reg_write(address, 32'h0);
        end
        default: begin
          reg_write(address, pattern);
          reg_expect(address, pattern & mask, "written register");
          reg_write(address, register_mem[index][63:32]);
        end
      endcase
    end
  endtask

  task automatic test_unmapped();
    logic [31:0] value;
    logic [1:0] response;
    logic [7:0] unmapped [8] = '{8'h0B, 8'h0C, 8'h0F, 8'h19, 8'h1F, 8'h40, 8'h80, 8'hFF};
    foreach (unmapped[index]) begin
      ring_access(READ_REQUEST, unmapped[index], 32'h0, response, value);
      if (response != ERROR_RESPONSE) fail($sformatf("read of unmapped register %02h got response %0d", unmapped[index], response));
      ring_access(WRITE_REQUEST, unmapped[index], 32'hFFFF_FFFF, response, value);
      if (response != ERROR_RESPONSE) fail($sformatf("write of unmapped register %02h got response %0d", unmapped[index], response));
    end
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [1:0] response;
    logic [47:0] frame;
    bit received;
    longint earlier;
    longint later;
    int free_tag;
    logic [7:0] lifetime;
    power_on();
    test_registers();
    test_unmapped();
    start_counter(PREFETCH_HIT_COUNT, 32'hFFFF_FFFC);
    start_counter(MERGE_COUNT, 32'hFFFF_FF00);
    start_counter(PROTOCOL_ERROR_COUNT, 32'hFFFF_FFF8);
    start_counter(INTEGRITY_FAIL_COUNT, 32'hFFFF_FFF0);
    start_counter(DEMAND_COUNT, 32'hFFFF_FF00);
    start_counter(CHECK_COUNT, 32'hFFFF_FF00);

    // demands offered before the bases are written are refused until CONTROL.enable
    driver_limit = demand_total;
    driver_on = 1;
    for (int level = 0; level < 4; level++) begin
      reg_write(CTR_BASE_LO + 8'(2 * level), bases[level][31:0]);
      step(7);
      reg_write(CTR_BASE_LO + 8'(2 * level + 1), {18'h0, bases[level][45:32]});
    end
    if (accepted != 0) fail("demand accepted before CONTROL.enable");
    reg_write(CONTROL, 32'(config_mem[CONFIG_CONTROL]));
    step(30);
    if (accepted == 0) fail("no demand accepted after CONTROL.enable");

    // a base write while enabled is refused
    reg_write(CTR_BASE_LO, ~bases[0][31:0], ERROR_RESPONSE);
    reg_write(8'h09, 32'h1234, ERROR_RESPONSE);
    reg_expect(CTR_BASE_LO, bases[0][31:0], "CTR_BASE_LO after a refused write");
    reg_expect(8'h09, {18'h0, bases[3][45:32]}, "L3_BASE_HI after a refused write");

    // wrong-port results in traffic, and engine fails one at a time
    latency_min = 10;
    latency_max = 60;
    fail_status_percent = 3;
    for (int index = 0; index < 6; index++) begin
      int port;
      step(40 + int'($urandom % 40));
      port = index % 4;
      inject_result(port, {8'h00, 2'((port + 1 + index % 3) % 4), 6'($urandom)});
    end
    while (next_demand < 700) step();
    driver_on = 0;
    wait_drained(4000);
    verify_counters();

    // free-tag results on a quiet block, the sticky bit and its clear
    for (int port = 0; port < 4; port++) begin
      free_tag = int'($urandom % 64);
      inject_result(port, {8'h00, 2'(port), 6'(free_tag)});
      step(3);
    end
    step(10);
    verify_counters();
    reg_write(STATUS, STATUS_PROTOCOL_ERROR);
    error_sticky = 0;
    reg_read(STATUS, value);
    if (value[3]) fail("STATUS.protocol_error still set after write 1 to clear");
    inject_result(2, {8'h5A, 2'd2, 6'd17});
    step(10);
    verify_counters();

    // protocol errors with a status on every port in one cycle, then on ports 3 and 1
    reg_write(STATUS, STATUS_PROTOCOL_ERROR);
    error_sticky = 0;
    for (int port = 0; port < 4; port++) inject_result(port, {8'(8'hA0 + port), 2'((port + 3) % 4), 6'(5 * port + 1)});
    step(10);
    verify_counters();
    reg_write(STATUS, STATUS_PROTOCOL_ERROR);
    error_sticky = 0;
    inject_result(3, {8'h00, 2'd1, 6'd40});
    inject_result(1, {8'hFF, 2'd0, 6'd41});
    step(10);
    verify_counters();

    // engine fails on all four ports in one cycle, the last ones before the counters are read
    latency_min = 40;
    latency_max = 40;
    fail_status_percent = 0;
    for (int port = 0; port < 4; port++) ready_percent[port] = 0;
    driver_limit = next_demand + 8;
    driver_on = 1;
    for (int waited = 0; waited < 200 && !(chk_valid[0] && chk_valid[1] && chk_valid[2] && chk_valid[3]); waited++) step();
    fail_status_percent = 100;
    for (int port = 0; port < 4; port++) ready_percent[port] = 100;
    step(2);
    fail_status_percent = 0;
    while (next_demand < driver_limit) step();
    driver_on = 0;
    wait_drained(2000);
    if (last_fail_ports != 4) fail($sformatf("the last engine fails came on %0d ports", last_fail_ports));
    verify_counters();
    latency_min = 10;
    latency_max = 60;
    fail_status_percent = 3;

    // a counter written during traffic keeps the written value plus later increments
    driver_limit = 1100;
    driver_on = 1;
    step(100);
    earlier = transferred;
    reg_write(CHECK_COUNT, 32'h0);
    later = transferred;
    while (next_demand < 1100) step();
    driver_on = 0;
    wait_drained(4000);
    reg_read(CHECK_COUNT, value);
    if (longint'(value) < transferred - later || longint'(value) > transferred - earlier) begin
      fail($sformatf("CHECK_COUNT %0d after a write during traffic, expected %0d to %0d", value, transferred - later,
                     transferred - earlier));
    end
    reg_write(DEMAND_COUNT, 32'hFFFF_FFF0);
    earlier = accepted;
    run_demands(1140);
    wait_drained(2000);
    reg_expect(DEMAND_COUNT, 32'hFFFF_FFF0 + 32'(accepted - earlier), "DEMAND_COUNT after wrapping");

    // forwarding: a request for a later node and a response pass through in two ring cycles
    ring_expecting = 1;
    ring_received.delete();
    ring_received_cycle.delete();
    frame = ring_frame(32'hCAFE_0001, CONTROL, 4'd2, WRITE_REQUEST, 2'd1);
    ring_send(frame);
    ring_receive(frame, received, 40);
    if (!received || frame != ring_frame(32'hCAFE_0001, CONTROL, 4'd1, WRITE_REQUEST, 2'd1)) begin
      fail($sformatf("forwarded request %012h", frame));
    end
    ring_send(ring_frame(32'h1234_5678, 8'h33, 4'd0, RESPONSE, 2'd3));
    ring_receive(frame, received, 40);
    if (!received || frame != ring_frame(32'h1234_5678, 8'h33, 4'd0, RESPONSE, 2'd3)) fail($sformatf("forwarded response %012h", frame));
    ring_send(ring_frame(32'h0, 8'h01, 4'd5, ERROR_RESPONSE, 2'd2));
    ring_receive(frame, received, 40);
    if (!received || frame != ring_frame(32'h0, 8'h01, 4'd5, ERROR_RESPONSE, 2'd2)) fail($sformatf("forwarded error response %012h", frame));
    ring_expecting = 0;
    reg_read(CONTROL, value);
    if (value[1:0] != config_mem[CONFIG_CONTROL][1:0]) fail("a forwarded write changed CONTROL");
    ring_forwarding_delay();

    // a response that becomes ready while frames for later nodes arrive in every ring cycle
    lifetime = 8'($urandom_range(255, 1));
    ring_response_behind_stream(READ_REQUEST, CTR_BASE_LO, 32'h0, RESPONSE, bases[0][31:0], 0, 0, 0);
    ring_response_behind_stream(WRITE_REQUEST, FILTER_LIFETIME, {24'($urandom), lifetime}, RESPONSE, 32'h0,
                                $urandom_range(100, 60), 0, 0);
    ring_response_behind_stream(READ_REQUEST, FILTER_LIFETIME, 32'h0, RESPONSE, {24'h0, lifetime},
                                $urandom_range(100, 60), 2, 0);
    ring_response_behind_stream(WRITE_REQUEST, CTR_BASE_LO + 8'd1, {18'h0, bases[0][45:32]},
                                enable_sent ? ERROR_RESPONSE : RESPONSE, 32'h0, $urandom_range(100, 60), 1, 0);
    ring_response_behind_stream(READ_REQUEST, CTR_BASE_LO + 8'd6, 32'h0, RESPONSE, bases[3][31:0],
                                $urandom_range(100, 60), 3, 10);
    reg_write(FILTER_LIFETIME, {24'h0, config_mem[CONFIG_LIFETIME][7:0]});
    reg_expect(FILTER_LIFETIME, {24'h0, config_mem[CONFIG_LIFETIME][7:0]}, "FILTER_LIFETIME restored");

    // a second request while the first is served is dropped
    ring_sequence++;
    ring_received.delete();
    ring_expecting = 1;
    ring_send(ring_frame(32'h0, CONTROL, 4'd0, READ_REQUEST, ring_sequence));
    ring_send(ring_frame(32'h77, FILTER_LIFETIME, 4'd0, WRITE_REQUEST, ring_sequence + 2'd1));
    ring_receive(frame, received, 400);
    if (!received || frame[47:46] != ring_sequence || frame[39:32] != CONTROL) fail($sformatf("response %012h to the first request", frame));
    repeat (60) @(negedge ring_clk);
    if (ring_received.size() != 0) fail("a request sent while another was served got a response");
    ring_expecting = 0;
    ring_sequence += 2'd2;
    reg_expect(FILTER_LIFETIME, {24'h0, config_mem[CONFIG_LIFETIME][7:0]}, "FILTER_LIFETIME after a dropped request");

    run_demands(1400);
    wait_drained(4000);

    // no prefetch while CONTROL.prefetch_enable is clear
    reg_write(CONTROL, CONTROL_ENABLE);
    prefetch_mode = PREFETCH_NONE;
    run_demands(marks[0]);
    wait_drained(4000);

    lone_second_entry(1);
    cycle_tag_pools(2);
    if (multi_error_cycles == 0 || multi_fail_cycles == 0) begin
      fail($sformatf("%0d cycles with several protocol errors and %0d with several engine fails", multi_error_cycles,
                     multi_fail_cycles));
    end
  endtask

  // the error counters alone, for sections after the traffic counters were written during traffic
  task automatic verify_error_counters();
    logic [31:0] value;
    reg_expect(PROTOCOL_ERROR_COUNT, counter_start[PROTOCOL_ERROR_COUNT[4:0]] + 32'(expected_protocol_errors),
               "PROTOCOL_ERROR_COUNT");
    reg_expect(INTEGRITY_FAIL_COUNT, counter_start[INTEGRITY_FAIL_COUNT[4:0]] + 32'(expected_integrity_fails),
               "INTEGRITY_FAIL_COUNT");
    reg_read(STATUS, value);
    if (value[3] != error_sticky) fail($sformatf("STATUS.protocol_error %b, expected %b", value[3], error_sticky));
  endtask

  // Unpresented jobs of accepted demands. With no merge candidates left, each unstarted run is one job
  // still in a queue or in a second slice entry.
  function automatic int unpresented_jobs();
    int count;
    count = 0;
    for (int group = 0; group < 8; group++) count += backlog(group, cycle);
    return count;
  endfunction

  // The given port holds a check in its second slice entry while every queue is empty, no result is due
  // and the other engines are idle. When its engine turns ready, the second check is presented with no
  // other activity, and its result must retire its tag as usual.
  task automatic lone_second_entry(int port);
    int attempts;
    int pending_jobs;
    longint earlier;
    bit reached;
    latency_min = 20;
    latency_max = 20;
    fail_status_percent = 0;
    ready_percent[port] = 0;
    reached = 0;
    for (attempts = 0; attempts < 12 && !reached; attempts++) begin
      run_demands(next_demand + 1);
      step(100);
      pending_jobs = unpresented_jobs();

      // one job left and a free engine on every other port: the scheduler would have granted it from a
      // queue, so it waits in the second entry behind the presented one
      if (pending_jobs == 1 && chk_valid[port]) begin
        for (int other = 0; other < 4; other++) begin
          if (other != port && (chk_valid[other] || pending[other].size() != 0)) pending_jobs = -1;
        end
        reached = pending_jobs == 1;
      end
      if (!reached && pending_jobs != 0) begin
        ready_percent[port] = 100;
        wait_drained(400);
        ready_percent[port] = 0;
      end
    end
    if (!reached) begin
      fail($sformatf("chk%0d never held a lone check in its second slice entry in %0d demands", port, attempts));
    end

    // quiet until the engine turns ready
    step(40);
    earlier = transferred;
    ready_percent[port] = 100;
    wait_drained(400);
    if (reached && transferred != earlier + 2) begin
      fail($sformatf("chk%0d passed %0d checks from a full slice with empty queues", port, transferred - earlier));
    end
    if (reached) $display("chk%0d: second slice entry presented with every queue empty, after %0d demands", port, attempts);
    verify_error_counters();
  endtask

  // Results wait 400 cycles, so every port holds all 64 of its tags outstanding and no more, then
  // retires them and fills its pool again. Each tag must be presented once per round.
  task automatic cycle_tag_pools(int rounds);
    int full_rounds [4];
    bit was_full [4];
    longint started;
    latency_min = 400;
    latency_max = 400;
    fail_status_percent = 0;
    for (int port = 0; port < 4; port++) begin
      full_rounds[port] = 0;
      was_full[port] = 0;
      for (int tag = 0; tag < 64; tag++) tag_uses[port][tag] = 0;
    end
    driver_limit = demand_total;
    driver_on = 1;
    started = cycle;
    while (cycle < started + 400 * (rounds + 1)) begin
      step();
      for (int port = 0; port < 4; port++) begin
        int outstanding;
        outstanding = 0;
        for (int tag = 0; tag < 64; tag++) outstanding += int'(tag_busy[port][tag]);
        if (outstanding == 64 && !was_full[port]) full_rounds[port]++;
        was_full[port] = outstanding == 64;
      end
    end
    for (int port = 0; port < 4; port++) begin
      int short_tags;
      int fewest;
      short_tags = 0;
      fewest = tag_uses[port][0];
      for (int tag = 1; tag < 64; tag++) if (tag_uses[port][tag] < fewest) fewest = tag_uses[port][tag];
      $display("chk%0d: pool filled %0d times, each of its 64 tags presented at least %0d times", port,
               full_rounds[port], fewest);
      if (full_rounds[port] < rounds) begin
        fail($sformatf("chk%0d filled its pool of 64 tags %0d times, expected %0d", port, full_rounds[port], rounds));
      end
      for (int tag = 0; tag < 64; tag++) begin
        if (tag_uses[port][tag] < rounds) begin
          short_tags++;
          if (short_tags <= 4) fail($sformatf("chk%0d tag %0d presented %0d times in %0d rounds", port, tag,
                                             tag_uses[port][tag], rounds));
        end
      end
    end
    while (next_demand < demand_total) step();
    driver_on = 0;
    wait_drained(4000);
    verify_error_counters();
  endtask

  // the forwarding latency, input edge to output edge
  task automatic ring_forwarding_delay();
    logic [47:0] frame;
    longint sent;
    ring_expecting = 1;
    ring_received.delete();
    ring_received_cycle.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = ring_frame(32'h0, 8'h10, 4'd0, RESPONSE, 2'd0);
    sent = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (8) @(negedge ring_clk);
    if (ring_received_cycle.size() != 1) fail($sformatf("%0d frames forwarded for one", ring_received_cycle.size()));
    else if (ring_received_cycle[0] != sent + 2) fail($sformatf("forwarding took %0d ring cycles", ring_received_cycle[0] - sent));
    ring_expecting = 0;
    ring_received.delete();
    ring_received_cycle.delete();
  endtask

  longint ring_quiet_latency = 0;

  // A request for this node, then frames for later nodes in every ring cycle apart from drawn gaps. Each frame
  // leaves two ring cycles after it entered, so the response can only take a cycle that no forwarded frame uses.
  task automatic ring_response_behind_stream(logic [1:0] kind, logic [7:0] address, logic [31:0] data,
                                             logic [1:0] expected_kind, logic [31:0] expected_data, int length,
                                             int delay, int gap_percent);
    logic [47:0] expected [$];
    longint expected_cycle [$];
    bit used [logic [31:0]];
    logic [31:0] word;
    logic [3:0] hops;
    logic [1:0] serial;
    logic [47:0] frame;
    longint sent;
    longint request_sent;
    longint latency;
    int next;
    bit answered;
    serial = ring_sequence;
    ring_sequence++;
    latency = -1;
    ring_expecting = 1;
    ring_received.delete();
    ring_received_cycle.delete();
    ring_send_held(ring_frame(data, address, 4'd0, kind, serial), request_sent);
    ring_idle(delay);

    // frames for later nodes, each with its own data word
    for (int index = 0; index < length; index++) begin
      if (index > 0 && $urandom_range(99) < gap_percent) ring_idle(1);
      do word = $urandom; while (used.exists(word));
      used[word] = 1;
      hops = 4'($urandom_range(15, 1));
      frame = ring_frame(word, 8'($urandom), hops, 2'($urandom_range(1)), 2'(index));
      ring_send_held(frame, sent);
      expected.push_back(ring_frame(word, frame[39:32], hops - 4'd1, frame[45:44], frame[47:46]));
      expected_cycle.push_back(sent + 2);
    end
    ring_idle(1);

    // a stream that ends before the response of a quiet ring would hold nothing back
    if (length > 0 && expected_cycle[length - 1] <= request_sent + ring_quiet_latency + 4) begin
      fail($sformatf("a stream of %0d frames ends before the response is due", length));
    end
    for (int waited = 0; waited < 400 && ring_received.size() < length + 1; waited++) @(negedge ring_clk);
    repeat (40) @(negedge ring_clk);
    #0.001;
    ring_expecting = 0;

    // forwarded frames in their own cycles, and one response in a cycle of its own
    next = 0;
    answered = 0;
    foreach (ring_received[index]) begin
      while (next < length && expected_cycle[next] < ring_received_cycle[index]) begin
        fail($sformatf("frame %0d of %0d for a later node not forwarded in ring cycle %0d", next, length,
                       expected_cycle[next]));
        next++;
      end
      if (next < length && expected_cycle[next] == ring_received_cycle[index]) begin
        if (ring_received[index] != expected[next]) begin
          fail($sformatf("frame %0d of %0d forwarded as %012h, expected %012h", next, length, ring_received[index],
                         expected[next]));
        end
        next++;
      end else if (!answered) begin
        answered = 1;
        latency = ring_received_cycle[index] - request_sent;
        if (ring_received[index] != ring_frame(expected_data, address, 4'd0, expected_kind, serial)) begin
          fail($sformatf("response %012h to register %02h behind %0d forwarded frames, expected %012h",
                         ring_received[index], address, length,
                         ring_frame(expected_data, address, 4'd0, expected_kind, serial)));
        end
        // input and request registers, two flops for each edge of the acknowledge, output register
        if (latency < 7) fail($sformatf("response to register %02h after %0d ring cycles", address, latency));
      end else begin
        fail($sformatf("extra ring frame %012h in ring cycle %0d behind %0d forwarded frames", ring_received[index],
                       ring_received_cycle[index], length));
      end
    end
    if (next < length) fail($sformatf("%0d of %0d frames for later nodes not forwarded", length - next, length));
    if (!answered) fail($sformatf("no response to register %02h behind %0d forwarded frames", address, length));
    if (length == 0) ring_quiet_latency = latency;
    if (verbose) $display("response to register %02h after %0d ring cycles behind %0d forwarded frames", address,
                          latency, length);
    ring_received.delete();
    ring_received_cycle.delete();
  endtask

  task automatic test_mbist();
    logic [31:0] value;
    logic [31:0] expected_flags;
    int polls;
    if (!$value$plusargs("mbist_expect=%h", expected_flags)) expected_flags = 0;
    power_on();
    program_block(32'(config_mem[CONFIG_CONTROL]));
    reg_write(CONTROL, 32'(config_mem[CONFIG_CONTROL]) | CONTROL_MBIST_START);
    step(200);
    reg_read(STATUS, value);
    if (value[1]) fail("mbist_start without mbist_mode started the memory test");
    run_demands(300);
    wait_drained(4000);
    verify_counters();

    // memory test with demands offered throughout
    mbist_mode = 1'b1;
    step(2);
    driver_limit = demand_total;
    driver_on = 1;
    step(20);
    reg_write(CONTROL, 32'(config_mem[CONFIG_CONTROL]) | CONTROL_MBIST_START);
    polls = 0;
    do begin
      step(500);
      reg_read(STATUS, value);
      polls++;
    end while (!value[1] && polls < 40);
    if (!value[1]) fail("memory test not done");
    $display("memory test: STATUS %08h after %0d polls", value, polls);
    if (value[13:4] != expected_flags[9:0]) fail($sformatf("memory test fail flags %03h, expected %03h", value[13:4], expected_flags[9:0]));
    if (value[2] != (expected_flags[9:0] != 0)) fail($sformatf("STATUS.mbist_fail %b", value[2]));
    if (accepted != 300) fail("demand accepted during the memory test");
    driver_on = 0;
    step(2);
    mbist_mode = 1'b0;
    if (expected_flags != 0) return;

    // a core reset, then traffic as usual
    core_reset(16);
    step(20);
    program_block(32'(config_mem[CONFIG_CONTROL]));
    next_demand = 400;
    run_demands(900);
    wait_drained(4000);
    verify_counters();
  endtask

  // Every job of the accepted demands from first to last is presented exactly once, at the node of the
  // bases in force at its demand's acceptance.
  task automatic expect_own_nodes(int first, int last);
    for (int index = first; index < last; index++) begin
      bit accepted_before;
      accepted_before = index < rewrite_index;
      for (int level = 0; level < 4; level++) begin
        logic [55:0] job;
        logic [55:0] other;
        string instead;
        job = job_mem[4 * index + level];
        other = job_under(index, level, accepted_before);
        instead = "";
        if (presentations.exists(other)) begin
          instead = $sformatf(", but its node %012h under the bases %s the rewrite was, at edge %0d", other[45:0],
                              rewrite_side(!accepted_before), first_presented[other]);
        end
        if (!presentations.exists(job)) begin
          fail($sformatf("demand %0d, accepted %s the base rewrite (edge %0d): level %0d node %012h never presented%s",
                         index, rewrite_side(accepted_before), accept_cycle[index], level, job[45:0], instead));
        end else if (presentations[job] != 1) begin
          fail($sformatf("demand %0d, accepted at edge %0d: level %0d node %012h presented %0d times", index,
                         accept_cycle[index], level, job[45:0], presentations[job]));
        end
      end
    end
  endtask

  // No engine is ready while demands to random pages fill the queues, until dmd_ready falls with
  // accepted demands held in the input slice. With those still held, software clears enable, writes new
  // bases and sets enable again. Demands are offered from then on, and again after the drain. The edge
  // at which dmd_ready rises after the re-enable is not checked, since the front end may hold it low
  // until the held demands have left.
  task automatic test_base_rewrite();
    logic [31:0] control;
    int first;
    int last_before;
    int first_after;
    int last_after;
    int again;
    longint fall_edge;
    control = 32'(config_mem[CONFIG_CONTROL]);
    if (rewrite_index == 0) begin
      fail("case without a base rewrite");
      finish_bench();
    end
    use_gaps = 0;
    latency_min = 3;
    latency_max = 3 + int'($urandom % 6);
    power_on();
    program_block(control);

    // queues fill
    for (int port = 0; port < 4; port++) ready_percent[port] = 0;
    first = int'($urandom % (rewrite_index / 2));
    next_demand = first;
    gap_left = 0;
    driver_limit = rewrite_index;
    driver_on = 1;
    while ((accepted == 0 || dmd_ready) && next_demand < rewrite_index) step();
    fall_edge = cycle;
    step(20);
    driver_on = 0;
    step();
    last_before = next_demand;
    if (last_before >= rewrite_index) begin
      fail($sformatf("case too short: demands %0d to %0d accepted without dmd_ready falling", first, last_before - 1));
      finish_bench();
    end
    $display("dmd_ready fell at edge %0d, demands %0d to %0d accepted before the rewrite", fall_edge, first,
             last_before - 1);

    // rewrite with demands held
    reg_write(CONTROL, 32'h0);
    write_bases(rewrite_bases);
    reg_write(CONTROL, control);

    // demands offered at once, engines ready a little later
    first_after = rewrite_index + int'($urandom % 16);
    next_demand = first_after;
    gap_left = 0;
    driver_limit = first_after + 8 + int'($urandom % 17);
    driver_on = 1;
    step(int'($urandom % 24));
    for (int port = 0; port < 4; port++) ready_percent[port] = 100;
    step(3000);
    if (next_demand < driver_limit) begin
      fail($sformatf("%0d of %0d demands offered after the rewrite accepted in 3000 cycles", next_demand - first_after,
                     driver_limit - first_after));
    end
    driver_on = 0;
    last_after = next_demand;
    $display("demands %0d to %0d accepted after the rewrite, the first at edge %0d", first_after, last_after - 1,
             last_after > first_after ? accept_cycle[first_after] : -1);
    expect_own_nodes(first, last_before);
    expect_own_nodes(first_after, last_after);
    // a job at a wrong node leaves its own never presented, so the drain can't end
    if (errors > 0) finish_bench();
    wait_drained(4000);

    // demands after the drain
    again = last_after + int'($urandom % 8);
    next_demand = again;
    gap_left = 0;
    run_demands(again + 8 + int'($urandom % 17));
    wait_drained(4000);
    expect_own_nodes(again, next_demand);
    verify_counters(0, 1);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "latency": test_latency();
      "reservations": test_reservations();
      "reservation_hold": test_reservation_hold();
      "backpressure": test_backpressure();
      "streams": test_streams();
      "prefetch": test_prefetch();
      "resets": test_resets();
      "errors": test_errors();
      "mbist": test_mbist();
      "base_rewrite": test_base_rewrite();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // each test has its own time limit from its start
  task automatic watchdog(int limit_us);
    realtime deadline;
    realtime now;
    forever begin
      deadline = test_start + limit_us * 1000.0;
      now = $realtime;
      if (now + 0.0005 >= deadline) begin
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_bench();
      end
      #(deadline - now);
    end
  endtask

  // A second test of the run starts where the clocks stand as at time zero: a core falling edge on a
  // whole ring period, then just past the ring falling edge that follows it. With the bench state as
  // declared and the seed drawn again, its edges, cycle numbers and random draws are those of a run of
  // its own.
  task automatic realign_clocks();
    longint ring_period_ps;
    realtime now;
    ring_period_ps = longint'(2000.0 * ring_half);
    // inside a cast Verilator reads $realtime as whole nanoseconds, so it is copied first
    do begin
      @(negedge core_clk);
      now = $realtime;
    end while (longint'(now * 1000.0) % ring_period_ps != 0);
    @(negedge ring_clk);
    #0.001;
  endtask

  // Every bench variable back to its declared value, with both resets asserted. A variable added to the
  // bench must be cleared here as well, or the second test of a run starts from the first one's value.
  task automatic clear_bench();
    // clocks and ports
    cycle = 0;
    ring_cycle = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    dmd_valid = 1'b0;
    dmd_req = '0;
    pf_ready = 1'b1;
    bank_resv = '0;
    for (int port = 0; port < 4; port++) begin
      chk_ready[port] = 1'b1;
      res_valid[port] = 1'b0;
      res_data[port] = 16'h0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    mbist_mode = 1'b0;
    scan_in = '0;
    errors = 0;

    // case files
    for (int index = 0; index < MAX_DEMANDS; index++) begin
      demand_mem[index] = '0;
      accept_cycle[index] = 0;
    end
    for (int index = 0; index < 4 * MAX_DEMANDS; index++) job_mem[index] = '0;
    for (int index = 0; index < MAX_PREFETCHES; index++) prefetch_mem[index] = '0;
    for (int index = 0; index < REGISTER_COUNT; index++) register_mem[index] = '0;
    for (int index = 0; index < 16; index++) checkpoint_mem[index] = '0;
    demand_total = 0;
    prefetch_mode = 0;
    rewrite_index = 0;
    for (int level = 0; level < 4; level++) begin
      bases[level] = '0;
      rewrite_bases[level] = '0;
    end
    marks.delete();

    // knobs
    driver_on = 0;
    use_gaps = 1;
    driver_limit = 0;
    idle_percent = 0;
    ready_percent = '{default: 100};
    pf_ready_percent = 100;
    resv_mode = 0;
    resv_percent = 0;
    resv_value = '0;
    resv_random = '0;
    latency_min = 30;
    latency_max = 30;
    fail_status_percent = 0;
    results_across_reset = 0;

    // controller holding a bank
    resv_forever = 0;
    held_read = -1;
    held_bit = 0;
    held_access = 8;
    resv_low_edges = '{default: 0};
    resv_low_limit = '{default: RESV_LOW_LIMIT};
    release_window = '{default: -1};
    resv_releases = 0;

    // reservation limit
    limit_fewest = '{default: 0};
    limit_most = '{default: 0};
    low_window = 0;
    override_set = 0;
    override_possible = 0;
    override_edges = 0;
    first_masked = '{default: -1};
    boundary_edge = '{default: -1};
    clear_window = 0;
    clear_every = 0;
    clear_any = 0;
    watched_job = '0;
    watched_presented = -1;

    // demand driver
    next_demand = 0;
    offered_index = -1;
    gap_left = 0;
    accepted_demands.delete();

    // reset tracking
    armed = 0;
    core_fall_edge = -100;
    core_rise_edge = -100;
    core_switch_pending = 0;
    core_quiet = 0;
    enable_sent = 0;
    mbist_since = -1;
    mbist_quiet = 0;

    // epoch state
    epoch = 0;
    epoch_rise = 0;
    accepted = 0;
    presented = 0;
    transferred = 0;
    prefetches_taken = 0;
    expected_prefetch_seq = 0;
    expected_protocol_errors = 0;
    expected_integrity_fails = 0;
    expected_error_word = '0;
    error_sticky = 0;
    expected_last_fail = '0;
    stall_exact = 0;
    stall_counting = 0;
    prefetch_base = 0;
    counter_start = '{default: 32'h0};
    last_fail_ports = 0;
    multi_error_cycles = 0;
    multi_fail_cycles = 0;
    timestamp_known = 0;
    timestamp_offset = 0;
    timestamp_reference = -1;
    last_present_cycle = -1;
    most_outstanding = 0;
    for (int port = 0; port < 4; port++) begin
      last_timestamp[port] = 0;
      for (int tag = 0; tag < 64; tag++) begin
        tag_busy[port][tag] = 1'b0;
        tag_uses[port][tag] = 0;
      end
    end
    for (int level = 0; level < 4; level++) level_present_cycle[level] = -1;
    group_presentations = '{default: 0};
    presentations.delete();
    first_presented.delete();

    // merge accounting
    accounting_clear();
    for (int group = 0; group < 8; group++) begin
      runs_created[group] = 0;
      runs_started[group] = 0;
    end

    // engines and the previous cycle
    for (int port = 0; port < 4; port++) begin
      pending[port].delete();
      res_valid_q[port] = 1'b0;
      res_data_q[port] = 16'h0;
      res_kind_q[port] = 0;
      chk_valid_q[port] = 1'b0;
      chk_ready_q[port] = 1'b0;
      chk_job_q[port] = '0;
    end
    dmd_valid_q = 1'b0;
    dmd_ready_q = 1'b0;
    pf_valid_q = 1'b0;
    pf_ready_q = 1'b0;
    pf_req_q = '0;
    for (int index = 0; index < HISTORY; index++) begin
      resv_pins[index] = '0;
      resv_history[index] = '0;
      resv_possible[index] = '0;
    end

    // ring
    ring_sequence = 2'd0;
    ring_received.delete();
    ring_received_cycle.delete();
    ring_expecting = 0;
    ring_armed = 0;
    ring_fall = -100;
    ring_rise = -100;
    ring_request = 0;
    ring_request_kind = '0;
    ring_request_address = '0;
    ring_request_data = '0;
    ring_reply_kind = '0;
    ring_reply_value = '0;
    ring_quiet_latency = 0;

    // check requests
    check_request = 0;
    check_timeout = 0;
    check_stall_bounded = 0;
    check_hits_from_case = 0;
  endtask

  initial begin
    string case_name;
    string then_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int index = 0; index < HISTORY; index++) begin
      resv_pins[index] = '0;
      resv_history[index] = '0;
      resv_possible[index] = '0;
    end
    for (int port = 0; port < 4; port++) last_timestamp[port] = 0;
    for (int level = 0; level < 4; level++) level_present_cycle[level] = -1;
    load_case(case_name);
    fork
      watchdog(400);
    join_none
    run_test(test_name);

    // +then=NAME runs a second test after the first has passed, from a power-on with its own case and
    // +then_seed
    if ($value$plusargs("then=%s", then_name)) begin
      if (errors > 0) finish_bench();
      realign_clocks();
      clear_bench();
      $display("test %s passed; test %s follows from a power-on at %0.3f ns", test_name, then_name, $realtime);
      test_name = then_name;
      test_start = $realtime;
      if ($value$plusargs("then_seed=%d", seed)) void'($urandom(seed));
      load_case(then_name);
      run_test(then_name);
    end
    finish_bench();
  end

endmodule
