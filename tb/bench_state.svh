  // DESCRIPTOR FIELDS
  function automatic bit [31:0] field_deadline(input bit [127:0] d); return d[31:0];  endfunction
  function automatic bit [15:0] field_tag(input bit [127:0] d);      return d[47:32]; endfunction
  function automatic int        field_die(input bit [127:0] d);      return int'(d[54:48]); endfunction
  function automatic int        field_channel(input bit [127:0] d);  return int'(d[54:51]); endfunction
  function automatic int        field_size(input bit [127:0] d);     return int'(d[65:58]); endfunction

  function automatic int field_class(input bit [127:0] d);
    case (d[56:55])
      2'd0:    return 0 + int'(d[57]);
      2'd1:    return 4 + int'(d[57]);
      2'd2:    return 6 + int'(d[57]);
      default: return 2 + int'(d[57]);
    endcase
  endfunction

  // MODEL OF THE REGISTERS
  bit [15:0] sb_miss_threshold = 0;
  bit [15:0] sb_scrub_interval = 4096;
  bit [15:0] sb_default_latency = 100;
  bit [9:0]  sb_lat_index = 0;
  bit [6:0]  sb_die_index = 0;
  bit [15:0] sb_lat [128][8];
  bit [15:0] sb_lat_other [128][8];        // the entry's other value while a write is in flight
  longint    sb_lat_other_until [128][8];  // last cycle of a read that may return it
  bit [7:0]  sb_rate [16];
  int        sb_credit [16];

  // Event counts since the last reset or clear
  longint sb_count_accepted = 0;
  longint sb_count_dispatched = 0;
  longint sb_count_misses = 0;
  longint sb_count_completions = 0;

  // MODEL OF THE DIE STATE
  // Busy-until is kept as a range per candidate. Completions that reached the block within
  // a few cycles of a dispatch of the same die may have been applied before or after it, so
  // each candidate records how many of the die's recent completions it has applied.
  localparam int ORDER_WINDOW = 12;

  typedef struct {
    bit [31:0] correction_low;
    bit [31:0] correction_high;
    bit [31:0] now_low;
    bit [31:0] now_high;
    longint    seen;
  } completion_t;

  typedef struct {
    bit [31:0] low;
    bit [31:0] high;
    int        applied;
  } busy_candidate_t;

  completion_t     die_completions [128][$];
  busy_candidate_t die_candidates [128][$];
  bit [31:0]       vt_low [128];
  bit [31:0]       vt_high [128];
  bit              vt_unsure [128];
  longint          vt_last_op [128];

  // OUTSTANDING COMMANDS
  typedef struct {
    bit [127:0] data;
    longint     accepted;
    bit [31:0]  offset_low;
    bit [31:0]  offset_high;
    int         channel;
  } outstanding_t;

  outstanding_t outstanding [int];
  int           outstanding_per_channel [16];
  bit           channel_dirty [16];
  bit           order_check_enable = 1'b1;
  longint       credit_seen_cycle [16];  // last cycle in which credit_return was sampled high
  longint       channel_rises [16];      // dispatches seen, per channel
  longint       channel_last_rise [16];

  // MODEL OF THE PARKED LISTS
  // Directed tests switch it on for a channel whose pop order is its accept order. Each list
  // keeps its tags in pop order and a record: the earliest key parked since the list was
  // empty, until a release uses it.
  localparam int RECORD_EMPTY = -1;
  localparam int RECORD_USED = -2;

  bit list_model_on [16];
  int list_tags [16][$];
  int list_record [16];
