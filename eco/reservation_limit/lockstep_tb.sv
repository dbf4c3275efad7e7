`timescale 1ns/1ps

module lockstep_tb;

  localparam int LIMIT = 16;
  localparam int HISTORY = 32;

  // clocks
  localparam realtime CORE_HALF = 0.5555;
  localparam realtime RING_HALF = 2.5;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(0.37);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // inputs, shared by both designs
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic dmd_valid = 1'b0;
  logic [63:0] dmd_req = '0;
  logic pf_ready = 1'b1;
  logic [31:0] bank_resv = '0;
  logic [3:0] chk_ready = 4'hF;
  logic [3:0] res_valid = '0;
  logic [15:0] res_data [4] = '{default: 16'h0};
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic [15:0] scan_in = '0;

  // outputs of the release and of the patched design
  logic release_dmd_ready;
  logic release_pf_valid;
  logic [55:0] release_pf_req;
  logic [3:0] release_chk_valid;
  logic [95:0] release_chk_job [4];
  logic release_ring_out_valid;
  logic [47:0] release_ring_out_data;
  logic [15:0] release_scan_out;
  logic patched_dmd_ready;
  logic patched_pf_valid;
  logic [55:0] patched_pf_req;
  logic [3:0] patched_chk_valid;
  logic [95:0] patched_chk_job [4];
  logic patched_ring_out_valid;
  logic [47:0] patched_ring_out_data;
  logic [15:0] patched_scan_out;

  integrity_scheduler release_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dmd_valid      (dmd_valid),
    .dmd_ready      (release_dmd_ready),
    .dmd_req        (dmd_req),
    .pf_valid       (release_pf_valid),
    .pf_ready       (pf_ready),
    .pf_req         (release_pf_req),
    .bank_resv      (bank_resv),
    .chk0_valid     (release_chk_valid[0]),
    .chk0_ready     (chk_ready[0]),
    .chk0_job       (release_chk_job[0]),
    .chk1_valid     (release_chk_valid[1]),
    .chk1_ready     (chk_ready[1]),
    .chk1_job       (release_chk_job[1]),
    .chk2_valid     (release_chk_valid[2]),
    .chk2_ready     (chk_ready[2]),
    .chk2_job       (release_chk_job[2]),
    .chk3_valid     (release_chk_valid[3]),
    .chk3_ready     (chk_ready[3]),
    .chk3_job       (release_chk_job[3]),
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
    .ring_out_valid (release_ring_out_valid),
    .ring_out_data  (release_ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .mbist_mode     (1'b0),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  eco_integrity_scheduler patched_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dmd_valid      (dmd_valid),
    .dmd_ready      (patched_dmd_ready),
    .dmd_req        (dmd_req),
    .pf_valid       (patched_pf_valid),
    .pf_ready       (pf_ready),
    .pf_req         (patched_pf_req),
    .bank_resv      (bank_resv),
    .chk0_valid     (patched_chk_valid[0]),
    .chk0_ready     (chk_ready[0]),
    .chk0_job       (patched_chk_job[0]),
    .chk1_valid     (patched_chk_valid[1]),
    .chk1_ready     (chk_ready[1]),
    .chk1_job       (patched_chk_job[1]),
    .chk2_valid     (patched_chk_valid[2]),
    .chk2_ready     (chk_ready[2]),
    .chk2_job       (patched_chk_job[2]),
    .chk3_valid     (patched_chk_valid[3]),
    .chk3_ready     (chk_ready[3]),
    .chk3_job       (patched_chk_job[3]),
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
    .ring_out_valid (patched_ring_out_valid),
    .ring_out_data  (patched_ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .mbist_mode     (1'b0),
    .scan_in        (scan_in),
    .scan_out       (patched_scan_out)
  );

  // comparison of every output, at every edge of either clock
  longint compared = 0;
  bit mismatched = 0;
  logic [31:0] pin_history [HISTORY];
  logic ready_history [HISTORY];

  task automatic report(string port, logic [95:0] release_value, logic [95:0] patched_value, string clock_name);
    if (mismatched) return;
    mismatched = 1;
    $display("LOCKSTEP MISMATCH %s after core edge %0d (%s, %0.3f ns): release %0h, patched %0h", port, cycle,
             clock_name, $realtime, release_value, patched_value);
    for (int back = 15; back >= 0; back--) begin
      if (cycle - back < 1) continue;
      $display("  edge %0d: dmd_ready %b bank_resv %08h", cycle - back, ready_history[(cycle - back) % HISTORY],
               pin_history[(cycle - back) % HISTORY]);
    end
  endtask

  task automatic compare(string clock_name);
    compared++;
    if (release_dmd_ready !== patched_dmd_ready) report("dmd_ready", 96'(release_dmd_ready), 96'(patched_dmd_ready), clock_name);
    if (release_pf_valid !== patched_pf_valid) report("pf_valid", 96'(release_pf_valid), 96'(patched_pf_valid), clock_name);
    if (release_pf_req !== patched_pf_req) report("pf_req", 96'(release_pf_req), 96'(patched_pf_req), clock_name);
    for (int port = 0; port < 4; port++) begin
      if (release_chk_valid[port] !== patched_chk_valid[port]) begin
        report($sformatf("chk%0d_valid", port), 96'(release_chk_valid[port]), 96'(patched_chk_valid[port]), clock_name);
      end
      if (release_chk_job[port] !== patched_chk_job[port]) begin
        report($sformatf("chk%0d_job", port), release_chk_job[port], patched_chk_job[port], clock_name);
      end
    end
    if (release_ring_out_valid !== patched_ring_out_valid) begin
      report("ring_out_valid", 96'(release_ring_out_valid), 96'(patched_ring_out_valid), clock_name);
    end
    if (release_ring_out_data !== patched_ring_out_data) begin
      report("ring_out_data", 96'(release_ring_out_data), 96'(patched_ring_out_data), clock_name);
    end
    if (release_scan_out !== patched_scan_out) report("scan_out", 96'(release_scan_out), 96'(patched_scan_out), clock_name);
  endtask

  always @(negedge ring_clk) compare("ring_clk");

  function automatic int chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int draw(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // traffic phases
  localparam int PHASE_RANDOM = 0;
  localparam int PHASE_BURST = 1;
  localparam int PHASE_STREAM = 2;
  localparam int PHASE_STRIDE = 3;
  localparam int PHASE_QUARTER = 4;
  localparam int PHASE_BACKPRESSURE = 5;
  localparam int PHASE_IDLE = 6;
  localparam int PHASES = 7;

  int phase = PHASE_RANDOM;
  longint phase_end = 0;
  int offer_percent = 90;
  int ready_percent = 100;
  int pf_ready_percent = 100;
  int latency_min = 4;
  int latency_max = 40;
  int vector_percent = 0;
  int hold_start_percent = 0;
  int burst_bits = 0;
  int burst_rest = LIMIT;
  logic [39:0] stream_page = '0;
  int stream_line = 0;
  int stride = 1;
  logic [45:0] ctr_base = '0;

  task automatic next_phase();
    phase = draw(0, PHASES - 1);
    phase_end = cycle + draw(800, 4000);
    offer_percent = 90;
    ready_percent = 100;
    pf_ready_percent = chance(70) ? 100 : 50;
    latency_min = 4;
    latency_max = 40;
    vector_percent = chance(30) ? draw(5, 25) : 0;
    hold_start_percent = draw(0, 4);
    burst_bits = -1;
    case (phase)
      PHASE_BURST: begin
        burst_bits = draw(0, 31);
        burst_rest = draw(1, LIMIT);
        offer_percent = 100;
      end
      PHASE_STREAM: begin
        stream_page = {$urandom, $urandom};
        stream_line = 0;
        offer_percent = 100;
      end
      PHASE_STRIDE: begin
        stream_page = {$urandom, $urandom} & ~40'h3F;
        stride = draw(1, 3);
        offer_percent = 60;
      end
      PHASE_QUARTER: offer_percent = 25;
      PHASE_BACKPRESSURE: begin
        ready_percent = draw(20, 80);
        pf_ready_percent = 40;
        latency_min = 20;
        latency_max = chance(50) ? 200 : 90;
      end
      PHASE_IDLE: offer_percent = 0;
      default: begin
      end
    endcase
  endtask

  // demands: an offer stays until it is accepted
  longint accepted = 0;

  function automatic logic [63:0] new_demand();
    logic [45:0] line;
    logic [39:0] page;
    line = {$urandom, $urandom};
    page = line[45:6];
    case (phase)
      PHASE_BURST: page[4:0] = 5'(burst_bits) - ctr_base[4:0];
      PHASE_STREAM: begin
        page = stream_page;
        line[5:0] = 6'(stream_line);
        stream_line++;
        if (stream_line == 64) begin
          stream_line = 0;
          stream_page++;
        end
      end
      PHASE_STRIDE: begin
        page = stream_page + 40'(stream_line);
        stream_line += stride;
        if (stream_line >= 64) begin
          stream_line = 0;
          stream_page = {$urandom, $urandom} & ~40'h3F;
        end
      end
      default: begin
      end
    endcase
    return {18'($urandom), page, line[5:0]};
  endfunction

  // engines: a result for each check taken, after a drawn latency; sometimes a result that is a protocol
  // error or carries a fail status
  typedef struct {
    longint due;
    logic [15:0] data;
  } result_t;
  result_t pending [4][$];
  longint checks = 0;
  longint protocol_errors = 0;

  task automatic take_check(int port, logic [95:0] job);
    result_t result;
    result.due = cycle + draw(latency_min, latency_max);
    result.data = {chance(1) ? 8'(draw(1, 255)) : 8'h00, job[63:56]};
    pending[port].push_back(result);
    checks++;
  endtask

  task automatic drive_results();
    for (int port = 0; port < 4; port++) begin
      int best;
      best = -1;
      res_valid[port] = 1'b0;
      res_data[port] = 16'($urandom);
      for (int entry = 0; entry < pending[port].size(); entry++) begin
        if (pending[port][entry].due <= cycle + 1 && (best < 0 || pending[port][entry].due < pending[port][best].due)) begin
          best = entry;
        end
      end
      if (best >= 0) begin
        res_valid[port] = 1'b1;
        res_data[port] = pending[port][best].data;
        pending[port].delete(best);
      end else if (core_rst_n && chance(1) && chance(20)) begin
        res_valid[port] = 1'b1;
        protocol_errors++;
      end
    end
  endtask

  // The controller. Each bit is counted as the block counts it, but never cleared by a core reset, so the
  // controller is the stricter of the two. A wanted bit is dropped once it has been high at the limit's
  // number of edges since dmd_ready was last high. A hold that runs into the edge where dmd_ready rises
  // may end right there.
  logic [31:0] wanted = '0;
  logic [31:0] vector = '0;
  logic [31:0] driven = '0;
  longint hold_until [32] = '{default: -1};
  int low_count [32] = '{default: 0};
  bit ready_before = 1'b0;

  // +hold_limit raises the controller's limit, to see the legality check and the comparison fail
  int hold_limit = LIMIT;

  task automatic drive_reservations();
    logic ready_now;
    ready_now = release_dmd_ready;
    if (vector_percent > 0 && chance(10)) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) vector[bit_index] = chance(vector_percent);
    end
    if (vector_percent == 0) vector = '0;
    if (chance(hold_start_percent)) hold_until[draw(0, 31)] = cycle + draw(1, 80);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      int limit;
      limit = bit_index == burst_bits ? burst_rest : hold_limit;
      wanted[bit_index] = vector[bit_index] | (hold_until[bit_index] > cycle) | (bit_index == burst_bits);
      if (ready_now) begin
        if (!ready_before && driven[bit_index]) begin
          wanted[bit_index] = 1'b1;
          if (chance(50)) hold_until[bit_index] = -1;
        end
        low_count[bit_index] = 0;
      end else if (wanted[bit_index]) begin
        if (low_count[bit_index] >= limit) wanted[bit_index] = 1'b0;
        else low_count[bit_index]++;
      end
    end
    if (phase == PHASE_BURST && ready_now && !ready_before) burst_rest = draw(1, LIMIT);
    driven = wanted;
    bank_resv = driven;
    ready_before = ready_now;
  endtask

  // what the stimulus reached, from the edges seen at the pins
  longint limit_holds = 0;
  longint illegal_holds = 0;
  longint boundary_holds = 0;
  longint ready_edge_ends = 0;
  int window_low = 0;
  int held_low [32] = '{default: 0};
  logic [31:0] ended_at_rise = '0;

  task automatic observe(logic ready, logic [31:0] pins);
    ended_at_rise &= ~pins;
    for (int bit_index = 0; bit_index < 32; bit_index++) if (ended_at_rise[bit_index]) ready_edge_ends++;
    ended_at_rise = '0;
    if (ready) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (pins[bit_index] && held_low[bit_index] > 0) ended_at_rise[bit_index] = 1'b1;
        if (pins[bit_index] && window_low == LIMIT && held_low[bit_index] == LIMIT) boundary_holds++;
        held_low[bit_index] = 0;
      end
      window_low = 0;
    end else begin
      window_low++;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (pins[bit_index]) begin
          held_low[bit_index]++;
          if (held_low[bit_index] == LIMIT) limit_holds++;
          if (held_low[bit_index] == LIMIT + 1) begin
            illegal_holds++;
            $display("LOCKSTEP ILLEGAL bank %0d held at a 17th edge with dmd_ready low, edge %0d", bit_index, cycle);
          end
        end
      end
    end
  endtask

  // the core domain's stimulus, a cycle at a time
  logic dmd_valid_q = 1'b0;
  logic dmd_ready_q = 1'b0;
  logic [3:0] chk_valid_q = '0;
  logic [3:0] chk_ready_q = '0;
  logic [95:0] chk_job_q [4];
  bit running = 0;

  always @(negedge core_clk) begin
    compare("core_clk");
    ready_history[cycle % HISTORY] = dmd_ready_q;
    pin_history[cycle % HISTORY] = bank_resv;
    if (running) begin
      observe(dmd_ready_q, bank_resv);
      if (dmd_valid_q && dmd_ready_q) begin
        accepted++;
        dmd_valid = 1'b0;
      end
      for (int port = 0; port < 4; port++) begin
        if (chk_valid_q[port] && chk_ready_q[port]) take_check(port, chk_job_q[port]);
      end
      if (cycle >= phase_end) next_phase();
      if (!dmd_valid && chance(offer_percent)) begin
        dmd_valid = 1'b1;
        dmd_req = new_demand();
      end
      for (int port = 0; port < 4; port++) chk_ready[port] = chance(ready_percent);
      pf_ready = chance(pf_ready_percent);
      drive_reservations();
      drive_results();
      scan_in = 16'($urandom);
    end
    dmd_valid_q = dmd_valid;
    dmd_ready_q = release_dmd_ready;
    chk_valid_q = release_chk_valid;
    chk_ready_q = chk_ready;
    for (int port = 0; port < 4; port++) chk_job_q[port] = release_chk_job[port];
  end

  // control ring master: one request at a time, reads of every register, writes of most
  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [7:0] ADDRESSES [24] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A,
                                            8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h0B,
                                            8'h0F, 8'h19, 8'h80};
  logic [1:0] ring_sequence = '0;
  bit program_pending = 1;
  bit enabled = 0;
  longint ring_reads [24] = '{default: 0};
  longint ring_requests = 0;
  longint ring_timeouts = 0;
  int read_index = 0;

  task automatic ring_request(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                              output logic [1:0] response);
    logic [1:0] serial;
    serial = ring_sequence;
    ring_sequence++;
    ring_requests++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {serial, kind, 4'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, $urandom};
    response = 2'd3;
    for (int waited = 0; waited < 200; waited++) begin
      @(negedge ring_clk);
      if (release_ring_out_valid && release_ring_out_data[45:44] >= RESPONSE && release_ring_out_data[43:40] == 4'd0 &&
          release_ring_out_data[47:46] == serial && release_ring_out_data[39:32] == address) begin
        response = release_ring_out_data[45:44];
        return;
      end
    end
    ring_timeouts++;
  endtask

  task automatic program_block();
    logic [1:0] response;
    logic [45:0] bases [4];
    bit refused;
    refused = 0;
    for (int level = 0; level < 4; level++) bases[level] = {$urandom, $urandom};
    for (int level = 0; level < 4 && !refused; level++) begin
      ring_request(WRITE_REQUEST, 8'(2 + 2 * level), bases[level][31:0], response);
      refused |= response != RESPONSE;
      ring_request(WRITE_REQUEST, 8'(3 + 2 * level), 32'(bases[level][45:32]), response);
      refused |= response != RESPONSE;
    end
    if (refused) return;
    ctr_base = bases[0];
    ring_request(WRITE_REQUEST, 8'h00, {30'h0, 1'(chance(70)), 1'b1}, response);
    if (response == RESPONSE) begin
      program_pending = 0;
      enabled = 1;
    end
  endtask

  task automatic ring_operation();
    logic [1:0] response;
    int choice;
    logic [7:0] address;
    choice = draw(0, 99);
    if (choice < 55) begin
      ring_reads[read_index]++;
      ring_request(READ_REQUEST, ADDRESSES[read_index], {$urandom}, response);
      read_index = (read_index + 1) % 24;
    end else if (choice < 65) begin
      ring_request(WRITE_REQUEST, 8'h01, {$urandom} & (chance(50) ? 32'h4000 : 32'hFFFF_FFFF), response);
    end else if (choice < 73) begin
      address = 8'h10 + 8'(draw(0, 8));
      ring_request(WRITE_REQUEST, address, chance(50) ? 32'hFFFF_FFF0 + 32'(draw(0, 15)) : $urandom, response);
    end else if (choice < 77) begin
      ring_request(WRITE_REQUEST, 8'h0A, 32'(draw(1, 255)), response);
    end else if (choice < 83) begin
      // enable cleared for a while: dmd_ready stays low while the controller holds banks
      enabled = chance(40);
      ring_request(WRITE_REQUEST, 8'h00, {30'h0, 1'(chance(70)), 1'(enabled)}, response);
    end else if (choice < 86) begin
      ring_request(WRITE_REQUEST, 8'(draw(2, 9)), $urandom, response);
      if (response == RESPONSE) program_pending = 1;
    end else if (choice < 92) begin
      // a frame for a later node, or a response passing through
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = chance(50) ? {2'($urandom), 2'(draw(0, 1)), 4'(draw(1, 15)), 8'($urandom), $urandom}
                                : {2'($urandom), 2'(draw(2, 3)), 4'($urandom), 8'($urandom), $urandom};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (4) @(negedge ring_clk);
    end else begin
      repeat (draw(1, 60)) @(negedge ring_clk);
    end
    if (!enabled && chance(20)) begin
      ring_request(WRITE_REQUEST, 8'h00, {30'h0, 1'(chance(70)), 1'b1}, response);
      if (response == RESPONSE) enabled = 1;
    end
  endtask

  initial begin : ring_master
    wait (running);
    forever begin
      if (!ring_rst_n) @(negedge ring_clk);
      else if (program_pending) program_block();
      else ring_operation();
    end
  end

  // resets: the core alone, the ring alone, each at a drawn time and length
  longint core_resets = 0;
  longint ring_resets = 0;

  initial begin : core_resets_process
    wait (running);
    forever begin
      repeat (draw(3000, 12000)) @(negedge core_clk);
      core_rst_n = 1'b0;
      core_resets++;
      for (int port = 0; port < 4; port++) pending[port].delete();
      repeat (draw(16, 48)) @(negedge core_clk);
      core_rst_n = 1'b1;
      program_pending = 1;
    end
  end

  initial begin : ring_resets_process
    wait (running);
    forever begin
      repeat (draw(6000, 16000)) @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_resets++;
      repeat (draw(4, 8)) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
  end

  initial begin
    int seed;
    longint cycles;
    longint status_reads;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if ($value$plusargs("hold_limit=%d", hold_limit)) $display("controller limit %0d", hold_limit);
    for (int index = 0; index < HISTORY; index++) begin
      pin_history[index] = '0;
      ready_history[index] = 1'b0;
    end
    fork
      begin
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    next_phase();
    running = 1;
    while (cycle < cycles && !mismatched) @(negedge core_clk);
    status_reads = ring_reads[1];
    $display("figure cycles %0d", cycle);
    $display("figure comparisons %0d", compared);
    $display("figure demands %0d", accepted);
    $display("figure checks %0d", checks);
    $display("figure protocol_errors %0d", protocol_errors);
    $display("figure ring_requests %0d", ring_requests);
    $display("figure ring_timeouts %0d", ring_timeouts);
    $display("figure status_reads %0d", status_reads);
    $display("figure core_resets %0d", core_resets);
    $display("figure ring_resets %0d", ring_resets);
    $display("figure limit_holds %0d", limit_holds);
    $display("figure boundary_holds %0d", boundary_holds);
    $display("figure ready_edge_ends %0d", ready_edge_ends);
    for (int index = 0; index < 24; index++) begin
      if (ring_reads[index] == 0) $display("LOCKSTEP UNREAD register %02h", ADDRESSES[index]);
    end
    if (mismatched) $display("LOCKSTEP FAIL");
    else $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
