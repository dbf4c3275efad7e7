module register_file (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        mbist_mode,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic        demand_accepted,
  input  logic [2:0]  checks_sent,
  input  logic [2:0]  merged_count,
  input  logic        stall,
  input  logic        prefetch_hit,
  input  logic [2:0]  protocol_error_count,
  input  logic [17:0] error_word,
  input  logic [2:0]  integrity_fail_count,
  input  logic [17:0] fail_word,
  input  logic        reservation_override,
  input  logic        mbist_done,
  input  logic [9:0]  mbist_fail,
  output logic        accept_enable,
  output logic        prefetch_enable,
  output logic [45:0] ctr_base,
  output logic [45:0] l1_base,
  output logic [45:0] l2_base,
  output logic [45:0] l3_base,
  output logic [7:0]  lifetime,
  output logic        mbist_start,
  output logic        wake
);

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] CTR_BASE_LO = 8'h02;
  localparam logic [7:0] CTR_BASE_HI = 8'h03;
  localparam logic [7:0] L1_BASE_LO = 8'h04;
  localparam logic [7:0] L1_BASE_HI = 8'h05;
  localparam logic [7:0] L2_BASE_LO = 8'h06;
  localparam logic [7:0] L2_BASE_HI = 8'h07;
  localparam logic [7:0] L3_BASE_LO = 8'h08;
  localparam logic [7:0] L3_BASE_HI = 8'h09;
  localparam logic [7:0] FILTER_LIFETIME = 8'h0A;
  localparam logic [7:0] PREFETCH_HIT_COUNT = 8'h10;
  localparam logic [7:0] STALL_COUNT = 8'h11;
  localparam logic [7:0] MERGE_COUNT = 8'h12;
  localparam logic [7:0] PROTOCOL_ERROR_COUNT = 8'h13;
  localparam logic [7:0] ERROR_WORD = 8'h14;
  localparam logic [7:0] INTEGRITY_FAIL_COUNT = 8'h15;
  localparam logic [7:0] LAST_FAIL = 8'h16;
  localparam logic [7:0] DEMAND_COUNT = 8'h17;
  localparam logic [7:0] CHECK_COUNT = 8'h18;

  // event capture
  // Runs on the free clock because no unit announces its counter events a cycle ahead.
  logic        demand_event_q;
  logic [2:0]  check_events_q;
  logic [2:0]  merge_events_q;
  logic        stall_event_q;
  logic        hit_event_q;
  logic [2:0]  protocol_events_q;
  logic [2:0]  fail_events_q;
  logic [17:0] error_word_q;
  logic [17:0] fail_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      demand_event_q <= 1'b0;
      check_events_q <= 3'd0;
      merge_events_q <= 3'd0;
      stall_event_q <= 1'b0;
      hit_event_q <= 1'b0;
      protocol_events_q <= 3'd0;
      fail_events_q <= 3'd0;
    end else begin
      demand_event_q <= demand_accepted;
      check_events_q <= checks_sent;
      merge_events_q <= merged_count;
      stall_event_q <= stall;
      hit_event_q <= prefetch_hit;
      protocol_events_q <= protocol_error_count;
      fail_events_q <= integrity_fail_count;
    end
  end

  always_ff @(posedge clk) begin
    if (protocol_error_count != 3'd0) begin
      error_word_q <= error_word;
    end
  end

  always_ff @(posedge clk) begin
    if (integrity_fail_count != 3'd0) begin
      fail_word_q <= fail_word;
    end
  end

  // request from the ring
  // The core acts only on a request that it has seen low since its reset.
  // A request left open across a core reset is therefore never served.
  logic        request_q;
  logic        armed_q;
  logic        execute_q;
  logic        acknowledge_q;
  logic        start;
  logic        command_write_q;
  logic [7:0]  command_address_q;
  logic [31:0] command_data_q;

  // One more stage on the free clock lets the wake term see the request a cycle before the handshake acts on it.
  always_ff @(posedge clk) begin
    request_q <= request;
  end

  assign start = request_q & armed_q & ~acknowledge_q & ~execute_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      execute_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request_q) begin
        armed_q <= 1'b1;
      end
      execute_q <= start;
      if (execute_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_q) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      command_write_q <= request_write;
      command_address_q <= request_address;
      command_data_q <= request_data;
    end
  end

  // registers
  logic        enable_q;
  logic        prefetch_bit_q;
  logic        protocol_error_q;
  logic        reservation_override_q;
  logic [45:0] ctr_base_q;
  logic [45:0] l1_base_q;
  logic [45:0] l2_base_q;
  logic [45:0] l3_base_q;
  logic [7:0]  lifetime_q;
  logic [31:0] hit_count_q;
  logic [31:0] stall_count_q;
  logic [31:0] merge_count_q;
  logic [31:0] protocol_count_q;
  logic [17:0] error_register_q;
  logic [31:0] fail_count_q;
  logic [17:0] last_fail_q;
  logic [31:0] demand_count_q;
  logic [31:0] check_count_q;

  // address decode
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        error;
  logic        write_enable;

  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    writable = 1'b1;
    case (command_address_q)
      CONTROL: begin
        read_value = {30'd0, prefetch_bit_q, enable_q};
      end
      STATUS: begin
        read_value = {17'd0, reservation_override_q, mbist_fail, protocol_error_q, |mbist_fail, mbist_done, enable_q};
      end
      CTR_BASE_LO: begin
        read_value = ctr_base_q[31:0];
        writable = ~enable_q;
      end
      CTR_BASE_HI: begin
        read_value = {18'd0, ctr_base_q[45:32]};
        writable = ~enable_q;
      end
      L1_BASE_LO: begin
        read_value = l1_base_q[31:0];
        writable = ~enable_q;
      end
      L1_BASE_HI: begin
        read_value = {18'd0, l1_base_q[45:32]};
        writable = ~enable_q;
      end
      L2_BASE_LO: begin
        read_value = l2_base_q[31:0];
        writable = ~enable_q;
      end
      L2_BASE_HI: begin
        read_value = {18'd0, l2_base_q[45:32]};
        writable = ~enable_q;
      end
      L3_BASE_LO: begin
        read_value = l3_base_q[31:0];
        writable = ~enable_q;
      end
      L3_BASE_HI: begin
        read_value = {18'd0, l3_base_q[45:32]};
        writable = ~enable_q;
      end
      FILTER_LIFETIME: begin
        read_value = {24'd0, lifetime_q};
      end
      PREFETCH_HIT_COUNT: begin
        read_value = hit_count_q;
      end
      STALL_COUNT: begin
        read_value = stall_count_q;
      end
      MERGE_COUNT: begin
        read_value = merge_count_q;
      end
      PROTOCOL_ERROR_COUNT: begin
        read_value = protocol_count_q;
      end
      ERROR_WORD: begin
        read_value = {14'd0, error_register_q};
        writable = 1'b0;
      end
      INTEGRITY_FAIL_COUNT: begin
        read_value = fail_count_q;
      end
      LAST_FAIL: begin
        read_value = {14'd0, last_fail_q};
        writable = 1'b0;
      end
      DEMAND_COUNT: begin
        read_value = demand_count_q;
      end
      CHECK_COUNT: begin
        read_value = check_count_q;
      end
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  assign error = command_write_q ? ~writable : ~mapped;
  assign write_enable = execute_q & command_write_q & ~error;

  function automatic logic written(input logic [7:0] address);
    return write_enable & (command_address_q == address);
  endfunction

  // response, held until the next request
  logic [31:0] response_data_q;
  logic        response_error_q;

  always_ff @(posedge gated_clk) begin
    if (execute_q) begin
      response_data_q <= (command_write_q | error) ? 32'd0 : read_value;
      response_error_q <= error;
    end
  end

  // control and status
  logic clear_protocol_error;
  logic clear_reservation_override;

  // written() is not used here because a continuous assignment is not sensitive to the signals that a
  // function reads without taking them as arguments, so event-driven simulators would never clear the bit.
  assign clear_protocol_error = write_enable & (command_address_q == STATUS) & command_data_q[3];
  assign clear_reservation_override = write_enable & (command_address_q == STATUS) & command_data_q[14];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      prefetch_bit_q <= 1'b0;
    end else if (written(CONTROL)) begin
      enable_q <= command_data_q[0];
      prefetch_bit_q <= command_data_q[1];
    end
  end

  // A new error in the cycle of a clear is kept, and its word is captured.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      protocol_error_q <= 1'b0;
      error_register_q <= 18'd0;
    end else begin
      if (protocol_events_q != 3'd0) begin
        protocol_error_q <= 1'b1;
      end else if (clear_protocol_error) begin
        protocol_error_q <= 1'b0;
      end
      if ((protocol_events_q != 3'd0) && (!protocol_error_q || clear_protocol_error)) begin
        error_register_q <= error_word_q;
      end
    end
  end

  // The override flag runs on the free clock, because the gated clock can be stopped when a bank is overridden.
  always_ff @(posedge clk) begin
    if (rst) begin
      reservation_override_q <= 1'b0;
    end else if (reservation_override) begin
      reservation_override_q <= 1'b1;
    end else if (clear_reservation_override) begin
      reservation_override_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | (fail_events_q != 3'd0)) begin
      last_fail_q <= rst ? 18'd0 : fail_word_q;
    end
  end

  // bases and lifetime
  // reset is folded into each load enable here and in the counters, so that every register group can
  // get a fine clock gate
  always_ff @(posedge gated_clk) begin
    if (rst | written(CTR_BASE_LO)) begin
      ctr_base_q[31:0] <= rst ? 32'd0 : command_data_q;
    end
    if (rst | written(CTR_BASE_HI)) begin
      ctr_base_q[45:32] <= rst ? 14'd0 : command_data_q[13:0];
    end
    if (rst | written(L1_BASE_LO)) begin
      l1_base_q[31:0] <= rst ? 32'd0 : command_data_q;
    end
    if (rst | written(L1_BASE_HI)) begin
      l1_base_q[45:32] <= rst ? 14'd0 : command_data_q[13:0];
    end
    if (rst | written(L2_BASE_LO)) begin
      l2_base_q[31:0] <= rst ? 32'd0 : command_data_q;
    end
    if (rst | written(L2_BASE_HI)) begin
      l2_base_q[45:32] <= rst ? 14'd0 : command_data_q[13:0];
    end
    if (rst | written(L3_BASE_LO)) begin
      l3_base_q[31:0] <= rst ? 32'd0 : command_data_q;
    end
    if (rst | written(L3_BASE_HI)) begin
      l3_base_q[45:32] <= rst ? 14'd0 : command_data_q[13:0];
    end
    if (rst | written(FILTER_LIFETIME)) begin
      lifetime_q <= rst ? 8'h40 : command_data_q[7:0];
    end
  end

  // counters
  // A ring write wins over an event in the same cycle.
  always_ff @(posedge gated_clk) begin
    if (rst | written(PREFETCH_HIT_COUNT) | hit_event_q) begin
      if (rst) begin
        hit_count_q <= 32'd0;
      end else if (written(PREFETCH_HIT_COUNT)) begin
        hit_count_q <= command_data_q;
      end else begin
        hit_count_q <= hit_count_q + 32'd1;
      end
    end
    if (rst | written(STALL_COUNT) | stall_event_q) begin
      if (rst) begin
        stall_count_q <= 32'd0;
      end else if (written(STALL_COUNT)) begin
        stall_count_q <= command_data_q;
      end else begin
        stall_count_q <= stall_count_q + 32'd1;
      end
    end
    if (rst | written(MERGE_COUNT) | (merge_events_q != 3'd0)) begin
      if (rst) begin
        merge_count_q <= 32'd0;
      end else if (written(MERGE_COUNT)) begin
        merge_count_q <= command_data_q;
      end else begin
        merge_count_q <= merge_count_q + {29'd0, merge_events_q};
      end
    end
    if (rst | written(PROTOCOL_ERROR_COUNT) | (protocol_events_q != 3'd0)) begin
      if (rst) begin
        protocol_count_q <= 32'd0;
      end else if (written(PROTOCOL_ERROR_COUNT)) begin
        protocol_count_q <= command_data_q;
      end else begin
        protocol_count_q <= protocol_count_q + {29'd0, protocol_events_q};
      end
    end
    if (rst | written(INTEGRITY_FAIL_COUNT) | (fail_events_q != 3'd0)) begin
      if (rst) begin
        fail_count_q <= 32'd0;
      end else if (written(INTEGRITY_FAIL_COUNT)) begin
        fail_count_q <= command_data_q;
      end else begin
        fail_count_q <= fail_count_q + {29'd0, fail_events_q};
      end
    end
    if (rst | written(DEMAND_COUNT) | demand_event_q) begin
      if (rst) begin
        demand_count_q <= 32'd0;
      end else if (written(DEMAND_COUNT)) begin
        demand_count_q <= command_data_q;
      end else begin
        demand_count_q <= demand_count_q + 32'd1;
      end
    end
    if (rst | written(CHECK_COUNT) | (check_events_q != 3'd0)) begin
      if (rst) begin
        check_count_q <= 32'd0;
      end else if (written(CHECK_COUNT)) begin
        check_count_q <= command_data_q;
      end else begin
        check_count_q <= check_count_q + {29'd0, check_events_q};
      end
    end
  end

  // enables to the units
  logic accept_enable_q;
  logic prefetch_enable_q;
  logic mbist_start_q;
  logic accept_target;
  logic prefetch_target;

  assign accept_target = enable_q & ~mbist_mode;
  assign prefetch_target = enable_q & prefetch_bit_q & ~mbist_mode;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      accept_enable_q <= 1'b0;
      prefetch_enable_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      accept_enable_q <= accept_target;
      prefetch_enable_q <= prefetch_target;
      mbist_start_q <= written(CONTROL) & command_data_q[2] & mbist_mode;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_data = response_data_q;
  assign response_error = response_error_q;
  assign accept_enable = accept_enable_q;
  assign prefetch_enable = prefetch_enable_q;
  assign ctr_base = ctr_base_q;
  assign l1_base = l1_base_q;
  assign l2_base = l2_base_q;
  assign l3_base = l3_base_q;
  assign lifetime = lifetime_q;
  assign mbist_start = mbist_start_q;

  // A change of mbist_mode reaches the enables through the mismatch term.
  assign wake = request | ~armed_q | execute_q | acknowledge_q | mbist_start_q
              | demand_accepted | (|checks_sent) | (|merged_count) | stall | prefetch_hit
              | (|protocol_error_count) | (|integrity_fail_count)
              | (accept_enable_q ^ accept_target) | (prefetch_enable_q ^ prefetch_target);

endmodule
