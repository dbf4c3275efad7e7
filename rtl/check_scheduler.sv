module check_scheduler (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             mbist_active,
  input  logic             mbist_mode,
  input  logic             dmd_ready,
  input  logic [31:0]      bank_resv,
  output logic             override,
  input  logic [7:0]       head_valid,
  input  logic [7:0][50:0] head_job,
  input  logic [7:0][3:0]  head_bank,
  input  logic [7:0]       queue_busy,
  output logic [7:0]       grant,
  input  logic [3:0]       tag_valid,
  input  logic [3:0][5:0]  tag_index,
  output logic [3:0]       alloc,
  output logic [3:0]       present,
  output logic [3:0][5:0]  present_tag,
  output logic [3:0]       second_valid,
  output logic [3:0][5:0]  second_tag,
  output logic             active,
  output logic [3:0]       chk_valid,
  input  logic [3:0]       chk_ready,
  output logic [3:0][95:0] chk_job,
  output logic             stall,
  output logic [2:0]       checks_sent
);

  logic [31:0]      bank_resv_q;
  logic [31:0]      limit_reached;
  logic [31:0]      overridden;
  logic [3:0]       cycle_low_q;
  logic [27:0]      cycle_high_q;
  logic             gate_enable_q;
  logic             gated_clk;

  logic [7:0]       reserved;
  logic [7:0]       waiting_q;
  logic [7:0]       waiting_next;
  logic [7:0]       eligible;
  logic [3:0]       port_free;
  logic [3:0][3:0]  port_rank;
  logic [3:0]       port_count;
  logic [7:0]       start_q;
  logic [7:0][7:0]  ahead;
  logic [7:0][3:0]  queue_rank;
  logic [3:0][7:0]  select;
  logic [3:0]       granted;
  logic [7:0]       skipped;

  logic [3:0]       take;
  logic [3:0]       load_first;
  logic [3:0]       load_second;
  logic [3:0]       first_valid_q;
  logic [3:0]       second_valid_q;
  logic [3:0][7:0]  second_queue;
  logic [3:0]       present_q;
  logic [2:0]       checks_sent_q;
  logic             stall_q;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] sum;
    sum = 4'd0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + 4'(bits[i]);
    end
    return sum;
  endfunction

  // reservation limit
  // each count is written on every edge, with no hold enable, so that synthesis gives it no clock gate.
  for (genvar i = 0; i < 32; i++) begin : bank
    logic [4:0] hold_count_q;
    logic       count_step;

    assign limit_reached[i] = ~dmd_ready & (hold_count_q == 5'd16);
    assign count_step = bank_resv[i] & (hold_count_q < 5'd16);

    always_ff @(posedge clk) begin
      hold_count_q <= (rst | dmd_ready) ? 5'd0 : hold_count_q + 5'(count_step);
    end
  end

  assign overridden = bank_resv & limit_reached;
  assign override = |overridden;

  // reservation pins
  always_ff @(posedge clk) begin
    bank_resv_q <= bank_resv & ~limit_reached;
  end

  // issue time stamp
  // the low bits run on the free clock and the high bits load on their carry, to keep counting while
  // the scheduler clock is stopped.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_low_q <= 4'd0;
    end else begin
      cycle_low_q <= cycle_low_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (&cycle_low_q)) begin
      cycle_high_q <= rst ? 28'd0 : cycle_high_q + 28'd1;
    end
  end

  // coarse clock gate
  assign active = (|queue_busy) | (|first_valid_q);

  always_ff @(posedge clk) begin
    gate_enable_q <= active | rst | mbist_active;
  end

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // eligible heads and free ports
  for (genvar q = 0; q < 8; q++) begin : head
    assign reserved[q] = |(head_bank[q] & bank_resv_q[4*q +: 4]);
    assign eligible[q] = head_valid[q] & ~reserved[q] & ~waiting_q[q] & ~mbist_mode;
  end

  assign port_free = ~second_valid_q & tag_valid;
  assign port_count = count_ones({4'd0, port_free});

  for (genvar p = 0; p < 4; p++) begin : rank
    assign port_rank[p] = count_ones({4'd0, port_free & ((4'd1 << p) - 4'd1)});
  end

  // head order from the start
  for (genvar q = 0; q < 8; q++) begin : order
    for (genvar i = 0; i < 8; i++) begin : other
      if (i < q) begin : lower
        assign ahead[q][i] = start_q[i] | ~start_q[q];
      end else if (i > q) begin : upper
        assign ahead[q][i] = start_q[i] & ~start_q[q];
      end else begin : same
        assign ahead[q][i] = 1'b0;
      end
    end
    assign queue_rank[q] = count_ones(eligible & ahead[q]);
    assign skipped[q] = eligible[q] & (queue_rank[q] == port_count);
    assign grant[q] = select[0][q] | select[1][q] | select[2][q] | select[3][q];
  end

  // next starting queue
  // the first head that found no port starts the next cycle and is served first once a port is free.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      start_q <= 8'hff;
    end else if (|skipped) begin
      for (int i = 0; i < 8; i++) begin
        start_q[i] <= |(skipped & 8'((9'd2 << i) - 9'd1));
      end
    end
  end

  // check output slices
  // the ready pins drive the slice loads directly, because a registered ready would present a taken job
  // twice. the grant sees only the registered second entry.
  assign take = first_valid_q & chk_ready;
  assign load_first = (~first_valid_q & granted) | (take & (second_valid_q | granted));
  assign load_second = granted & first_valid_q & ~take;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first_valid_q <= 4'd0;
      second_valid_q <= 4'd0;
    end else begin
      first_valid_q <= second_valid_q | granted | (first_valid_q & ~take);
      second_valid_q <= first_valid_q & ~take & (second_valid_q | granted);
    end
  end

  assign chk_valid = first_valid_q;
  assign second_valid = second_valid_q;
  assign alloc = granted;

  // k-th granted head to the k-th free port
  for (genvar p = 0; p < 4; p++) begin : port
    logic [7:0]  chosen;
    logic [50:0] job;
    logic [88:0] offer;
    logic [88:0] first_q;
    logic [88:0] second_q;

    for (genvar q = 0; q < 8; q++) begin : queue
      assign chosen[q] = eligible[q] & port_free[p] & (queue_rank[q] == port_rank[p]);
    end

    always_comb begin
      job = 51'd0;
      for (int q = 0; q < 8; q++) begin
        job = job | (head_job[q] & {51{chosen[q]}});
      end
    end

    assign select[p] = chosen;
    assign granted[p] = |chosen;
    assign offer = {cycle_high_q, cycle_low_q, tag_index[p], job};

    always_ff @(posedge gated_clk) begin
      if (load_first[p]) begin
        first_q <= second_valid_q[p] ? second_q : offer;
      end
      if (load_second[p]) begin
        second_q <= offer;
      end
    end

    assign chk_job[p] = {first_q[88:57], 2'(p), first_q[56:51], first_q[4:0], first_q[50:0]};
    assign present_tag[p] = first_q[56:51];
    assign second_tag[p] = second_q[56:51];
    assign second_queue[p] = {8{second_valid_q[p] & ~take[p]}} & (8'd1 << second_q[2:0]);
  end

  // queues with a job in a second slice entry
  // such a queue gets no grant until that job is presented. a later job of the queue could otherwise
  // reach an idle engine first and be presented out of queue order.
  always_comb begin
    waiting_next = 8'd0;
    for (int p = 0; p < 4; p++) begin
      waiting_next = waiting_next | ({8{load_second[p]}} & select[p]) | second_queue[p];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      waiting_q <= 8'd0;
    end else begin
      waiting_q <= waiting_next;
    end
  end

  // scoreboard and counter events
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      present_q <= 4'd0;
      checks_sent_q <= 3'd0;
      stall_q <= 1'b0;
    end else begin
      present_q <= load_first;
      checks_sent_q <= 3'(count_ones({4'd0, take}));
      stall_q <= ~mbist_mode & (|port_free) & (|(head_valid & reserved));
    end
  end

  assign present = present_q;
  assign checks_sent = checks_sent_q;
  assign stall = stall_q;

endmodule
