module demand_frontend (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             mbist_active,
  input  logic             dmd_valid,
  input  logic [63:0]      dmd_req,
  input  logic             accept_enable,
  input  logic             hold,
  input  logic [45:0]      ctr_base,
  input  logic [45:0]      l1_base,
  input  logic [45:0]      l2_base,
  input  logic [45:0]      l3_base,
  output logic             dmd_ready,
  output logic             jobs_valid,
  output logic [3:0][63:0] jobs,
  output logic [7:0]       target_queues,
  output logic             demand_accepted,
  output logic             observe_valid,
  output logic [39:0]      observe_page
);

  logic             ready_q;
  logic             accept;
  logic             pin_valid_q;
  logic [39:0]      pin_page_q;
  logic             gate_enable_q;
  logic             gated_clk;
  logic             wake;

  logic [1:0]       slice_count_q;
  logic [1:0][39:0] slice_page_q;
  logic             slice_push;
  logic             slice_pop;
  logic             slice_push_first;
  logic             slice_push_second;
  logic [1:0]       slice_count_next;
  logic             ready_next;

  logic             held;
  logic             base_stale_q;
  logic             base_load;
  logic             base_stale_next;
  logic [3:0][45:0] base_q;

  logic             source_valid;
  logic [39:0]      page;
  logic [3:0][45:0] base;
  logic [3:0][45:0] offset;
  logic [3:0][22:0] low_half;
  logic [3:0]       low_carry;
  logic [3:0][22:0] high_half;
  logic [3:0][45:0] node;

  logic             sum_valid_q;
  logic [3:0][22:0] sum_low_q;
  logic [3:0]       sum_carry_q;
  logic [3:0][22:0] sum_high_q;
  logic [11:0]      sum_slots_q;

  logic             job_valid_q;
  logic [3:0][45:0] job_node_q;
  logic [11:0]      job_slots_q;

  logic [3:0][7:0]  sum_targets;
  logic [3:0][7:0]  job_targets;

  // demand pins
  assign accept = dmd_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pin_page_q <= dmd_req[45:6];
    end
  end

  assign demand_accepted = pin_valid_q;
  assign observe_valid = pin_valid_q;
  assign observe_page = pin_page_q;

  // coarse clock gate
  // a job that is not held leaves on the edge that its sum stage already opened. only a held job keeps
  // the gate open.
  assign wake = accept | pin_valid_q | (slice_count_q != 2'd0) | sum_valid_q | (job_valid_q & hold);

  always_ff @(posedge clk) begin
    gate_enable_q <= wake | rst | mbist_active;
  end

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input slice
  // the pin register passes straight to the first stage while the slice is empty. the slice fills only
  // while the stages hold, and two entries cover the demand that the registered ready lets in late.
  assign slice_pop = (slice_count_q != 2'd0) & ~hold;
  assign slice_push = pin_valid_q & ((slice_count_q != 2'd0) | hold);
  assign slice_push_first = slice_push & ((slice_count_q == 2'd0) | ((slice_count_q == 2'd1) & slice_pop));
  assign slice_push_second = slice_push & ~slice_push_first;
  assign slice_count_next = slice_count_q + {1'b0, slice_push} - {1'b0, slice_pop};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slice_count_q <= 2'd0;
    end else begin
      slice_count_q <= slice_count_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slice_push_first) begin
      slice_page_q[0] <= pin_page_q;
    end else if (slice_pop) begin
      slice_page_q[0] <= slice_page_q[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slice_push_second) begin
      slice_page_q[1] <= pin_page_q;
    end
  end

  // bases of acceptance
  // the address stage reads the front end's own copy of the four bases. the bases can change only while
  // accept_enable is low (the register file refuses base writes while enable is set, and accept_enable
  // follows enable one cycle later), which marks the copy stale. the copy is loaded once accept_enable is
  // back and the pin register and the input slice hold no demand, and no demand is accepted while it is
  // stale, so every demand is derived from the bases in force at its acceptance.
  assign held = pin_valid_q | (slice_count_q != 2'd0);
  assign base_load = base_stale_q & accept_enable & ~held;
  assign base_stale_next = (base_stale_q | ~accept_enable) & ~base_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_stale_q <= 1'b1;
    end else begin
      base_stale_q <= base_stale_next;
    end
  end

  always_ff @(posedge clk) begin
    if (base_load) begin
      base_q <= {l3_base, l2_base, l1_base, ctr_base};
    end
  end

  // ready for the next cycle
  assign ready_next = accept_enable & ~base_stale_next &
                      ((slice_count_next == 2'd0) | ((slice_count_next == 2'd1) & ~accept));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign dmd_ready = ready_q;

  // node addresses, low and high halves
  assign source_valid = (slice_count_q != 2'd0) | pin_valid_q;
  assign page = (slice_count_q != 2'd0) ? slice_page_q[0] : pin_page_q;

  assign base = base_q;
  assign offset[0] = {6'd0, page};
  assign offset[1] = {9'd0, page[39:3]};
  assign offset[2] = {12'd0, page[39:6]};
  assign offset[3] = {15'd0, page[39:9]};

  for (genvar j = 0; j < 4; j++) begin : address
    assign {low_carry[j], low_half[j]} = {1'b0, base[j][22:0]} + {1'b0, offset[j][22:0]};
    assign high_half[j] = base[j][45:23] + offset[j][45:23];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else if (~hold) begin
      sum_valid_q <= source_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (~hold & source_valid) begin
      sum_low_q <= low_half;
      sum_carry_q <= low_carry;
      sum_high_q <= high_half;
      sum_slots_q <= page[11:0];
    end
  end

  // job words
  for (genvar j = 0; j < 4; j++) begin : word
    assign node[j] = {sum_high_q[j] + {22'd0, sum_carry_q[j]}, sum_low_q[j]};
    assign jobs[j] = {8'd0, job_node_q[j][4:3], job_node_q[j][2:0], job_slots_q[3*j +: 3], 2'(j), job_node_q[j]};
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      job_valid_q <= 1'b0;
    end else if (~hold) begin
      job_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (~hold & sum_valid_q) begin
      job_node_q <= node;
      job_slots_q <= sum_slots_q;
    end
  end

  assign jobs_valid = job_valid_q;

  // queue wake hints
  for (genvar j = 0; j < 4; j++) begin : hint
    assign sum_targets[j] = {8{sum_valid_q}} & (8'd1 << sum_low_q[j][2:0]);
    assign job_targets[j] = {8{job_valid_q}} & (8'd1 << job_node_q[j][2:0]);
  end

  assign target_queues = sum_targets[0] | sum_targets[1] | sum_targets[2] | sum_targets[3] |
                         job_targets[0] | job_targets[1] | job_targets[2] | job_targets[3];

endmodule
