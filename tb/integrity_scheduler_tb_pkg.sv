`timescale 1ns/1ps

package integrity_scheduler_tb_pkg;

  localparam int MAX_DEMANDS = 8192;
  localparam int MAX_PREFETCHES = 4096;
  localparam int CONFIG_WORDS = 37;
  localparam int REGISTER_COUNT = 20;
  localparam int HISTORY = 1024;

  // case file layout
  localparam int CONFIG_DEMANDS = 0;
  localparam int CONFIG_BASES = 1;
  localparam int CONFIG_LIFETIME = 5;
  localparam int CONFIG_PREFETCH_MODE = 6;
  localparam int CONFIG_PREFETCHES = 7;
  localparam int CONFIG_HITS_MIN = 8;
  localparam int CONFIG_HITS_MAX = 9;
  localparam int CONFIG_CONTROL = 10;
  localparam int CONFIG_MARK_COUNT = 11;
  localparam int CONFIG_MARKS = 12;
  localparam int CONFIG_HOLD_PREFETCHES = 28;
  localparam int CONFIG_RESET = 29;
  localparam int CONFIG_PREFETCHES_BEFORE_RESET = 30;
  localparam int CONFIG_HOLD_ALL = 31;
  localparam int CONFIG_REWRITE = 32;
  localparam int CONFIG_REWRITE_BASES = 33;

  localparam int PREFETCH_NONE = 0;
  localparam int PREFETCH_EXACT = 1;
  localparam int PREFETCH_PROTOCOL = 2;

  // register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] CTR_BASE_LO = 8'h02;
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

  localparam int KIND_PLAIN = 0;
  localparam int KIND_READ_ONLY = 1;
  localparam int KIND_BASE = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_CONTROL = 4;
  localparam int KIND_COUNTER = 5;

  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR_RESPONSE = 2'd3;

  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_PREFETCH_ENABLE = 32'h2;
  localparam logic [31:0] CONTROL_MBIST_START = 32'h4;
  localparam logic [31:0] STATUS_MBIST_DONE = 32'h2;
  localparam logic [31:0] STATUS_MBIST_FAIL = 32'h4;
  localparam logic [31:0] STATUS_PROTOCOL_ERROR = 32'h8;
  localparam logic [31:0] STATUS_RESERVATION_OVERRIDE = 32'h4000;

  // reservation limit held by the block, and how sure the bench is of a count at an edge
  localparam int RESV_LIMIT = 16;
  localparam int LIMIT_COUNTING = 0;
  localparam int LIMIT_UNSURE = 1;
  localparam int LIMIT_HELD = 2;

  localparam int RESULT_RETIRE = 0;
  localparam int RESULT_PROTOCOL_ERROR = 1;
  localparam int RESULT_STALE = 2;

  typedef struct {
    logic [55:0] job;
    int order;
    int jobs;
    longint last_accept;
    int checks;
    longint last_check;
  } run_t;

  // a run of one queue, as seen by the bound on STALL_COUNT
  typedef struct {
    int reservation_bit;
    longint first_accept;
    longint first_check;
    longint last_check;
  } run_record_t;

  typedef struct {
    longint cycle;
    logic [31:0] vector;
  } reservation_t;

  typedef struct {
    longint due;
    logic [15:0] data;
    int kind;
  } result_t;

  function automatic logic [47:0] ring_frame(logic [31:0] data, logic [7:0] address, logic [3:0] hops,
                                             logic [1:0] kind, logic [1:0] serial);
    return {serial, kind, hops, address, data};
  endfunction

  function automatic int job_group(logic [55:0] job);
    return int'(job[53:51]);
  endfunction

  function automatic int job_level(logic [55:0] job);
    return int'(job[47:46]);
  endfunction

  function automatic int job_reservation_bit(logic [55:0] job);
    return int'(job[53:51]) * 4 + int'(job[55:54]);
  endfunction

endpackage
