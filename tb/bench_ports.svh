  // COMMAND SOURCE
  bit [127:0] cmd_queue [$];
  int         cmd_gap_percent = 0;
  int unsigned next_tag = 1;
  bit         tag_used [65536];

  function automatic bit [127:0] make_command(input int die, input int operation, input int page,
                                              input int size, input bit [31:0] deadline);
    bit [127:0] d;
    bit [15:0]  tag;
    do begin
      tag = 16'(next_tag);
      next_tag++;
    end while (tag_used[tag]);
    tag_used[tag] = 1'b1;
    d[31:0] = deadline;
    d[47:32] = tag;
    d[54:48] = 7'(die);
    d[56:55] = 2'(operation);
    d[57] = page[0];
    d[65:58] = 8'(size);
    d[95:66] = {$urandom, $urandom} [29:0];
    d[127:96] = $urandom;
    return d;
  endfunction

  function automatic void send_command(input bit [127:0] d);
    cmd_queue.push_back(d);
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = cmd_valid && cmd_ready;
    if (taken)
      void'(cmd_queue.pop_front());
    if (cmd_valid && !taken) begin
      // held until the transfer
    end else if (cmd_queue.size() > 0 && $urandom_range(99) >= cmd_gap_percent) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_queue[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // COMPLETION SOURCE
  // Each die serves its dispatched commands one at a time; its actual service time is the
  // table entry plus transfer, scaled by a random factor, so corrections have both signs.
  typedef struct {
    longint    due;
    bit [31:0] data;
  } timed_completion_t;

  bit [31:0]         cpl_queue [$];
  int                cpl_gap_percent = 0;
  bit                cpl_auto = 1'b0;
  int                cpl_scale_low = 70;
  int                cpl_scale_high = 140;
  timed_completion_t die_service [128][$];
  longint            die_free_cycle [128];
  int                die_service_count = 0;

  function automatic bit [31:0] make_completion(input int die, input int latency_class,
                                                input int actual);
    return {7'(die), 3'(latency_class), 22'(actual)};
  endfunction

  function automatic void schedule_completion(input bit [127:0] d);
    int die = field_die(d);
    int latency_class = field_class(d);
    longint nominal = longint'(sb_lat[die][latency_class])
                      + longint'(field_size(d)) * longint'(sb_rate[field_channel(d)]);
    longint actual = nominal * $urandom_range(cpl_scale_high, cpl_scale_low) / 100;
    longint divider = (tick_div_register == 0) ? 1 : tick_div_register;
    longint start;
    timed_completion_t item;
    if (actual < 1)
      actual = 1;
    if (actual > 22'h3F_FFFF)
      actual = 22'h3F_FFFF;
    start = (die_free_cycle[die] > cycle) ? die_free_cycle[die] : cycle;
    item.due = start + actual * divider;
    item.data = make_completion(die, latency_class, int'(actual));
    die_free_cycle[die] = item.due;
    die_service[die].push_back(item);
    die_service_count++;
  endfunction

  always @(posedge clk) begin
    bit taken;
    if (die_service_count > 0) begin
      for (int die = 0; die < 128; die++) begin
        while (die_service[die].size() > 0 && die_service[die][0].due <= cycle) begin
          cpl_queue.push_back(die_service[die][0].data);
          void'(die_service[die].pop_front());
          die_service_count--;
        end
      end
    end
    taken = cpl_valid && cpl_ready;
    if (taken)
      void'(cpl_queue.pop_front());
    if (cpl_valid && !taken) begin
      // held until the transfer
    end else if (cpl_queue.size() > 0 && $urandom_range(99) >= cpl_gap_percent) begin
      cpl_valid <= 1'b1;
      cpl_data <= cpl_queue[0];
    end else begin
      cpl_valid <= 1'b0;
      cpl_data <= $urandom;
    end
  end

  // READY STALLS
  int disp_stall_percent = 0;
  int miss_stall_percent = 0;
  bit disp_hold = 1'b0;
  bit miss_hold = 1'b0;

  always @(posedge clk) begin
    disp_ready <= !disp_hold && ($urandom_range(99) >= disp_stall_percent);
    miss_ready <= !miss_hold && ($urandom_range(99) >= miss_stall_percent);
  end

  // CREDIT RETURNS
  // A channel in automatic mode returns each credit a random delay after its dispatch.
  bit     credit_auto [16];
  int     credit_delay_low [16];
  int     credit_delay_high [16];
  longint credit_due [16][$];
  int     credit_manual [16];

  function automatic void credits_automatic(input int channel, input int low, input int high);
    credit_auto[channel] = 1'b1;
    credit_delay_low[channel] = low;
    credit_delay_high[channel] = high;
  endfunction

  function automatic void return_credits(input int channel, input int count);
    credit_manual[channel] += count;
  endfunction

  always @(posedge clk) begin
    logic [15:0] pulses;
    pulses = '0;
    for (int channel = 0; channel < 16; channel++) begin
      if (credit_manual[channel] > 0) begin
        pulses[channel] = 1'b1;
        credit_manual[channel]--;
      end else begin
        foreach (credit_due[channel][i]) begin
          if (credit_due[channel][i] <= cycle) begin
            pulses[channel] = 1'b1;
            credit_due[channel].delete(i);
            break;
          end
        end
      end
    end
    credit_return <= pulses;
  end

  // Called by the scoreboard for every dispatch handshake
  function automatic void ports_on_dispatch(input bit [127:0] d);
    int channel = field_channel(d);
    if (credit_auto[channel])
      credit_due[channel].push_back(cycle + $urandom_range(credit_delay_high[channel],
                                                           credit_delay_low[channel]));
    if (cpl_auto)
      schedule_completion(d);
  endfunction

  function automatic void ports_reset();
    for (int channel = 0; channel < 16; channel++) begin
      credit_due[channel].delete();
      credit_manual[channel] = 0;
    end
    for (int die = 0; die < 128; die++) begin
      die_service[die].delete();
      die_free_cycle[die] = 0;
    end
    die_service_count = 0;
    // A completion already on the port stays there until its transfer
    while (cpl_queue.size() > (cpl_valid ? 1 : 0))
      void'(cpl_queue.pop_back());
  endfunction

  // Waits for a number of clk cycles
  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask
