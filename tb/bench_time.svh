  // SERIAL TIME
  function automatic bit later32(input bit [31:0] a, input bit [31:0] b);
    return $signed(a - b) > 0;
  endfunction

  function automatic bit [31:0] smax(input bit [31:0] a, input bit [31:0] b);
    return later32(a, b) ? a : b;
  endfunction

  function automatic bit [31:0] smin(input bit [31:0] a, input bit [31:0] b);
    return later32(a, b) ? b : a;
  endfunction

  // a within [low, high] as serial numbers
  function automatic bit in_range(input bit [31:0] a, input bit [31:0] low, input bit [31:0] high);
    return $signed(a - low) >= 0 && $signed(high - a) >= 0;
  endfunction

  function automatic bit stale_time(input bit [31:0] t, input bit [31:0] now_value);
    bit [31:0] distance = now_value - t;
    return distance[31] != distance[30];
  endfunction

  // Deadline clamped into [now, now + 2^20 - 1], kept at 32 bits for comparison
  function automatic bit [31:0] key_offset(input bit [31:0] deadline, input bit [31:0] now_value);
    int distance = $signed(deadline - now_value);
    if (distance < 0)
      distance = 0;
    if (distance > (1 << 20) - 1)
      distance = (1 << 20) - 1;
    return now_value + 32'(distance);
  endfunction

  // TIME BASE MODEL
  // The bench does not see when a NOW write or the reset release reaches the tick divider,
  // so each segment keeps the window of cycles in which it started and every query gives a
  // range. Three cycles of slack cover the divider's own phase.
  typedef struct {
    bit [31:0]   value;
    longint      start_low;
    longint      start_high;
    int unsigned divider;
  } time_segment_t;

  time_segment_t time_segment = '{0, 0, 0, 80};
  time_segment_t time_previous = '{0, 0, 0, 80};
  int unsigned tick_div_register = 80;

  function automatic bit [31:0] segment_low(input time_segment_t s, input longint c);
    longint elapsed = c - s.start_high - 3;
    if (elapsed < 0)
      elapsed = 0;
    return s.value + 32'(elapsed / s.divider);
  endfunction

  function automatic bit [31:0] segment_high(input time_segment_t s, input longint c);
    longint elapsed = c - s.start_low + 3;
    if (elapsed < 0)
      elapsed = 0;
    return s.value + 32'(elapsed / s.divider);
  endfunction

  function automatic bit [31:0] now_low(input longint c);
    if (c < time_segment.start_low)
      return segment_low(time_previous, c);
    if (c <= time_segment.start_high + 3)
      return smin(segment_low(time_previous, c), segment_low(time_segment, c));
    return segment_low(time_segment, c);
  endfunction

  function automatic bit [31:0] now_high(input longint c);
    if (c < time_segment.start_low)
      return segment_high(time_previous, c);
    if (c <= time_segment.start_high + 3)
      return smax(segment_high(time_previous, c), segment_high(time_segment, c));
    return segment_high(time_segment, c);
  endfunction

  function automatic void time_restart(input bit [31:0] value, input longint start_low,
                                       input longint start_high);
    time_previous = time_segment;
    time_segment.value = value;
    time_segment.start_low = start_low;
    time_segment.start_high = start_high;
    time_segment.divider = (tick_div_register == 0) ? 1 : tick_div_register;
  endfunction
