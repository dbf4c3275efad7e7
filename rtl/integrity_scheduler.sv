module integrity_scheduler #(
  parameter int FILTER_ENTRIES = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        dmd_valid,
  output logic        dmd_ready,
  input  logic [63:0] dmd_req,
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [55:0] pf_req,
  input  logic [31:0] bank_resv,
  output logic        chk0_valid,
  input  logic        chk0_ready,
  output logic [95:0] chk0_job,
  output logic        chk1_valid,
  input  logic        chk1_ready,
  output logic [95:0] chk1_job,
  output logic        chk2_valid,
  input  logic        chk2_ready,
  output logic [95:0] chk2_job,
  output logic        chk3_valid,
  input  logic        chk3_ready,
  output logic [95:0] chk3_job,
  input  logic        res0_valid,
  input  logic [15:0] res0_data,
  input  logic        res1_valid,
  input  logic [15:0] res1_data,
  input  logic        res2_valid,
  input  logic [15:0] res2_data,
  input  logic        res3_valid,
  input  logic [15:0] res3_data,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mbist_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                  rst;

  logic                  accept_enable;
  logic                  prefetch_enable;
  logic [45:0]           ctr_base;
  logic [45:0]           l1_base;
  logic [45:0]           l2_base;
  logic [45:0]           l3_base;
  logic [7:0]            lifetime;
  logic                  mbist_start;

  logic                  mbist_active;
  logic                  mbist_done;
  logic [9:0]            mbist_fail;
  logic [9:0]            bist_fail;
  logic                  bist_clear;
  logic                  bist_read;
  logic                  bist_write;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_expect;

  logic                  demand_accepted;
  logic                  observe_valid;
  logic [39:0]           observe_page;
  logic                  jobs_valid;
  logic [3:0][63:0]      jobs;
  logic [3:0][47:0]      entries;
  logic [7:0]            target_queues;
  logic                  hold;
  logic [7:0][3:0]       push;
  logic [7:0][3:0]       room;
  logic [7:0][3:0]       candidate_valid;
  logic [7:0][3:0][42:0] candidate_node;
  logic [2:0]            merged_count;

  logic [7:0]            head_valid;
  logic [7:0][50:0]      head_job;
  logic [7:0][3:0]       head_bank;
  logic [7:0]            queue_busy;
  logic [7:0]            grant;

  logic [3:0]            chk_valid;
  logic [3:0]            chk_ready;
  logic [3:0][95:0]      chk_job;
  logic [3:0]            tag_valid;
  logic [3:0][5:0]       tag_index;
  logic [3:0]            alloc;
  logic [3:0]            present;
  logic [3:0][5:0]       present_tag;
  logic [3:0]            second_valid;
  logic [3:0][5:0]       second_tag;
  logic                  scoreboard_wake;
  logic                  stall;
  logic [2:0]            checks_sent;
  logic                  reservation_override;

  logic [3:0]            res_valid;
  logic [3:0][15:0]      res_data;
  logic [2:0]            protocol_error_count;
  logic [17:0]           error_word;
  logic [2:0]            integrity_fail_count;
  logic [17:0]           fail_word;

  logic                  prefetch_valid;
  logic [39:0]           prefetch_page;
  logic [45:0]           prefetch_addr;
  logic [1:0]            prefetch_confidence;
  logic                  prefetch_hit;

  // core reset
  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (rst)
  );

  // scan chains stitched later
  assign scan_out = 16'd0;

  // port groups
  assign chk0_valid = chk_valid[0];
  assign chk1_valid = chk_valid[1];
  assign chk2_valid = chk_valid[2];
  assign chk3_valid = chk_valid[3];
  assign chk0_job = chk_job[0];
  assign chk1_job = chk_job[1];
  assign chk2_job = chk_job[2];
  assign chk3_job = chk_job[3];
  assign chk_ready = {chk3_ready, chk2_ready, chk1_ready, chk0_ready};
  assign res_valid = {res3_valid, res2_valid, res1_valid, res0_valid};
  assign res_data = {res3_data, res2_data, res1_data, res0_data};

  // demand path
  demand_frontend u_frontend (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .dmd_valid       (dmd_valid),
    .dmd_req         (dmd_req),
    .accept_enable   (accept_enable),
    .hold            (hold),
    .ctr_base        (ctr_base),
    .l1_base         (l1_base),
    .l2_base         (l2_base),
    .l3_base         (l3_base),
    .dmd_ready       (dmd_ready),
    .jobs_valid      (jobs_valid),
    .jobs            (jobs),
    .target_queues   (target_queues),
    .demand_accepted (demand_accepted),
    .observe_valid   (observe_valid),
    .observe_page    (observe_page)
  );

  job_distributor u_distributor (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .jobs_valid      (jobs_valid),
    .jobs            (jobs),
    .target_queues   (target_queues),
    .room            (room),
    .candidate_valid (candidate_valid),
    .candidate_node  (candidate_node),
    .hold            (hold),
    .push            (push),
    .merged_count    (merged_count)
  );

  // queue entries without the bank group
  for (genvar j = 0; j < 4; j++) begin : level
    assign entries[j] = jobs[j][50:3];
  end

  // bank-group queues
  bank_group_queue #(
    .BANK_GROUP (0)
  ) u_queue_0 (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .target          (target_queues[0]),
    .entries         (entries),
    .push            (push[0]),
    .room            (room[0]),
    .candidate_valid (candidate_valid[0]),
    .candidate_node  (candidate_node[0]),
    .grant           (grant[0]),
    .head_valid      (head_valid[0]),
    .head_job        (head_job[0]),
    .head_bank       (head_bank[0]),
    .busy            (queue_busy[0]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[2])
  );

  bank_group_queue #(
    .BANK_GROUP (1)
  ) u_queue_1 (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .target          (target_queues[1]),
    .entries         (entries),
    .push            (push[1]),
    .room            (room[1]),
    .candidate_valid (candidate_valid[1]),
    .candidate_node  (candidate_node[1]),
    .grant           (grant[1]),
    .head_valid      (head_valid[1]),
    .head_job        (head_job[1]),
    .head_bank       (head_bank[1]),
    .busy            (queue_busy[1]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[3])
  );

  bank_group_queue #(
    .BANK_GROUP (2)
  ) u_queue_2 (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .target          (target_queues[2]),
    .entries         (entries),
    .push            (push[2]),
    .room            (room[2]),
    .candidate_valid (candidate_valid[2]),
    .candidate_node  (candidate_node[2]),
    .grant           (grant[2]),
    .head_valid      (head_valid[2]),
    .head_job        (head_job[2]),
    .head_bank       (head_bank[2]),
    .busy            (queue_busy[2]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[4])
  );

  bank_group_queue #(
    .BANK_GROUP (3)
  ) u_queue_3 (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .target          (target_queues[3]),
    .entries         (entries),
    .push            (push[3]),
    .room            (room[3]),
    .candidate_valid (candidate_valid[3]),
    .candidate_node  (candidate_node[3]),
    .grant           (grant[3]),
    .head_valid      (head_valid[3]),
    .head_job        (head_job[3]),
    .head_bank       (head_bank[3]),
    .busy            (queue_busy[3]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[5])
  );

  bank_group_queue #(
    .BANK_GROUP (4)
  ) u_queue_4 (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .target          (target_queues[4]),
    .entries         (entries),
    .push            (push[4]),
    .room            (room[4]),
    .candidate_valid (candidate_valid[4]),
    .candidate_node  (candidate_node[4]),
    .grant           (grant[4]),
    .head_valid      (head_valid[4]),
    .head_job        (head_job[4]),
    .head_bank       (head_bank[4]),
    .busy            (queue_busy[4]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[6])
  );

  bank_group_queue #(
    .BANK_GROUP (5)
  ) u_queue_5 (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .target          (target_queues[5]),
    .entries         (entries),
    .push            (push[5]),
    .room            (room[5]),
    .candidate_valid (candidate_valid[5]),
    .candidate_node  (candidate_node[5]),
    .grant           (grant[5]),
    .head_valid      (head_valid[5]),
    .head_job        (head_job[5]),
    .head_bank       (head_bank[5]),
    .busy            (queue_busy[5]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[7])
  );

  bank_group_queue #(
    .BANK_GROUP (6)
  ) u_queue_6 (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .target          (target_queues[6]),
    .entries         (entries),
    .push            (push[6]),
    .room            (room[6]),
    .candidate_valid (candidate_valid[6]),
    .candidate_node  (candidate_node[6]),
    .grant           (grant[6]),
    .head_valid      (head_valid[6]),
    .head_job        (head_job[6]),
    .head_bank       (head_bank[6]),
    .busy            (queue_busy[6]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[8])
  );

  bank_group_queue #(
    .BANK_GROUP (7)
  ) u_queue_7 (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mbist_active    (mbist_active),
    .target          (target_queues[7]),
    .entries         (entries),
    .push            (push[7]),
    .room            (room[7]),
    .candidate_valid (candidate_valid[7]),
    .candidate_node  (candidate_node[7]),
    .grant           (grant[7]),
    .head_valid      (head_valid[7]),
    .head_job        (head_job[7]),
    .head_bank       (head_bank[7]),
    .busy            (queue_busy[7]),
    .bist_clear      (bist_clear),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_fail       (bist_fail[9])
  );

  // check issue and tags
  check_scheduler u_scheduler (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mbist_active (mbist_active),
    .mbist_mode   (mbist_mode),
    .dmd_ready    (dmd_ready),
    .bank_resv    (bank_resv),
    .override     (reservation_override),
    .head_valid   (head_valid),
    .head_job     (head_job),
    .head_bank    (head_bank),
    .queue_busy   (queue_busy),
    .grant        (grant),
    .tag_valid    (tag_valid),
    .tag_index    (tag_index),
    .alloc        (alloc),
    .present      (present),
    .present_tag  (present_tag),
    .second_valid (second_valid),
    .second_tag   (second_tag),
    .active       (),
    .chk_valid    (chk_valid),
    .chk_ready    (chk_ready),
    .chk_job      (chk_job),
    .stall        (stall),
    .checks_sent  (checks_sent)
  );

  // tags are taken on a grant and marked on a presentation, which follow queue activity and second slice
  // entries. a check waiting only on an engine's ready leaves the scoreboard clock stopped.
  assign scoreboard_wake = (|queue_busy) | (|second_valid);

  scoreboard u_scoreboard (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .mbist_active         (mbist_active),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .alloc                (alloc),
    .present              (present),
    .present_tag          (present_tag),
    .second_valid         (second_valid),
    .second_tag           (second_tag),
    .scheduler_active     (scoreboard_wake),
    .tag_valid            (tag_valid),
    .tag_index            (tag_index),
    .protocol_error_count (protocol_error_count),
    .error_word           (error_word),
    .integrity_fail_count (integrity_fail_count),
    .fail_word            (fail_word)
  );

  // prefetch path
  delta_prefetcher u_prefetcher (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .mbist_active         (mbist_active),
    .observe_valid        (observe_valid),
    .observe_page         (observe_page),
    .prefetch_enable      (prefetch_enable),
    .ctr_base             (ctr_base),
    .bist_clear           (bist_clear),
    .bist_read            (bist_read),
    .bist_write           (bist_write),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_expect          (bist_expect),
    .candidate_valid      (prefetch_valid),
    .candidate_page       (prefetch_page),
    .candidate_addr       (prefetch_addr),
    .candidate_confidence (prefetch_confidence),
    .bist_fail            (bist_fail[1:0])
  );

  inflight_filter #(
    .ENTRIES (FILTER_ENTRIES)
  ) u_filter (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .mbist_active         (mbist_active),
    .candidate_valid      (prefetch_valid),
    .candidate_page       (prefetch_page),
    .candidate_addr       (prefetch_addr),
    .candidate_confidence (prefetch_confidence),
    .lifetime             (lifetime),
    .observe_valid        (observe_valid),
    .observe_page         (observe_page),
    .pf_ready             (pf_ready),
    .pf_valid             (pf_valid),
    .pf_req               (pf_req),
    .prefetch_hit         (prefetch_hit)
  );

  // control ring and memory test
  control_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .mbist_mode           (mbist_mode),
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
    .mbist_start          (mbist_start)
  );

  mbist_controller u_mbist (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode),
    .mbist_start  (mbist_start),
    .bist_fail    (bist_fail),
    .mbist_active (mbist_active),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_expect  (bist_expect)
  );

endmodule
