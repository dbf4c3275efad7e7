module control_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mbist_mode,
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
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        accept_enable,
  output logic        prefetch_enable,
  output logic [45:0] ctr_base,
  output logic [45:0] l1_base,
  output logic [45:0] l2_base,
  output logic [45:0] l3_base,
  output logic [7:0]  lifetime,
  output logic        mbist_start
);

  logic ring_rst;

  reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // core coarse gate
  logic core_wake;
  logic gate_enable_q;
  logic gated_clk;

  always_ff @(posedge clk) begin
    gate_enable_q <= core_wake | rst;
  end

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ring coarse gate
  logic ring_wake;
  logic ring_gate_enable_q;
  logic ring_gated_clk;

  always_ff @(posedge ring_clk) begin
    ring_gate_enable_q <= ring_wake | ring_rst;
  end

  clock_gate u_ring_coarse_gate (
    .clk         (ring_clk),
    .enable      (ring_gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (ring_gated_clk)
  );

  // clock crossings
  // Request fields and response data are held while the handshake is open, and are captured only after the synchronized edge.
  logic        request;
  logic        request_synced;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_reset_synced;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  sync_2ff u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_reset_synced)
  );

  ring_node u_node (
    .ring_clk        (ring_clk),
    .gated_clk       (ring_gated_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_reset      (core_reset_synced),
    .acknowledge     (acknowledge_synced),
    .response_data   (response_data),
    .response_error  (response_error),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .wake            (ring_wake)
  );

  register_file u_registers (
    .clk                  (clk),
    .gated_clk            (gated_clk),
    .rst                  (rst),
    .mbist_mode           (mbist_mode),
    .request              (request_synced),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge          (acknowledge),
    .response_data        (response_data),
    .response_error       (response_error),
    .demand_accepted      (demand_accepted),
    .checks_sent          (checks_sent),
    .merged_count         (merged_count),
    .stall                (stall),
    .prefetch_hit         (prefetch_hit),
    .protocol_error_count (protocol_error_count),
    .error_word           (error_word),
    .integrity_fail_count (integrity_fail_count),
    .fail_word            (fail_word),
    .reservation_override (reservation_override),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .accept_enable        (accept_enable),
    .prefetch_enable      (prefetch_enable),
    .ctr_base             (ctr_base),
    .l1_base              (l1_base),
    .l2_base              (l2_base),
    .l3_base              (l3_base),
    .lifetime             (lifetime),
    .mbist_start          (mbist_start),
    .wake                 (core_wake)
  );

endmodule
