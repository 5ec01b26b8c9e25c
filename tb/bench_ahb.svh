  // REGISTER MAP
  localparam bit [11:0] ADDR_ID              = 12'h000;
  localparam bit [11:0] ADDR_STATUS          = 12'h004;
  localparam bit [11:0] ADDR_TICK_DIV        = 12'h008;
  localparam bit [11:0] ADDR_NOW             = 12'h00C;
  localparam bit [11:0] ADDR_MISS_THRESHOLD  = 12'h010;
  localparam bit [11:0] ADDR_SCRUB_INTERVAL  = 12'h014;
  localparam bit [11:0] ADDR_DEFAULT_LATENCY = 12'h018;
  localparam bit [11:0] ADDR_LAT_INDEX       = 12'h020;
  localparam bit [11:0] ADDR_LAT_DATA        = 12'h024;
  localparam bit [11:0] ADDR_DIE_INDEX       = 12'h028;
  localparam bit [11:0] ADDR_DIE_VT          = 12'h02C;
  localparam bit [11:0] ADDR_DIE_BUSY        = 12'h030;
  localparam bit [11:0] ADDR_RATE            = 12'h040;
  localparam bit [11:0] ADDR_CREDIT          = 12'h080;
  localparam bit [11:0] ADDR_CNT_ACCEPTED    = 12'h0C0;
  localparam bit [11:0] ADDR_CNT_DISPATCHED  = 12'h0C4;
  localparam bit [11:0] ADDR_CNT_MISSES      = 12'h0C8;
  localparam bit [11:0] ADDR_CNT_COMPLETIONS = 12'h0CC;
  localparam bit [11:0] ADDR_CNT_PARKED      = 12'h0D0;
  localparam bit [11:0] ADDR_PARKED          = 12'h0D4;
  localparam bit [11:0] ADDR_HEAP_ENTRIES    = 12'h0D8;

  localparam bit [31:0] ID_VALUE = 32'h5C4E_0001;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_result_t;

  // AHB-LITE MASTER
  // One transfer at a time, with IDLE in the data phase. A transfer that hresetn cuts short
  // returns AHB_ABORTED, since the master is reset with the slave.
  bit      ahb_busy = 1'b0;
  longint  ahb_start_cycle;              // clk cycle of the address phase
  longint  ahb_end_cycle;                // clk cycle of the response
  realtime ahb_end_time;

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              input bit [2:0] size, output bit [31:0] rdata,
                              output ahb_result_t result);
    int waited = 0;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    rdata = '0;
    @(posedge hclk);

    // Address phase
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    ahb_start_cycle = cycle;
    @(posedge hclk);
    while (hresetn && !hreadyout) begin
      @(posedge hclk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("AHB address phase at 0x%03h never taken", address));
        break;
      end
    end
    if (!hresetn) begin
      ahb_idle();
      result = AHB_ABORTED;
      ahb_busy = 1'b0;
      return;
    end

    // Data phase
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? wdata : 32'h0;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        result = AHB_ABORTED;
        break;
      end
      if (hreadyout) begin
        result = hresp ? AHB_ERROR : AHB_OKAY;
        rdata = hrdata;
        break;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("AHB %s at 0x%03h hangs", write ? "write" : "read", address));
        result = AHB_ABORTED;
        break;
      end
    end
    ahb_end_cycle = cycle;
    ahb_end_time = $realtime;
    ahb_idle();
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hsize <= 3'd2;
  endtask

  // Register writes that the bench model has to follow
  function automatic void model_register_write(input bit [11:0] address, input bit [31:0] data);
    case (address)
      ADDR_TICK_DIV:        tick_div_register = data[15:0];
      ADDR_NOW:             time_restart(data, ahb_start_cycle, ahb_end_cycle);
      ADDR_MISS_THRESHOLD:  sb_miss_threshold = data[15:0];
      ADDR_SCRUB_INTERVAL:  sb_scrub_interval = data[15:0];
      ADDR_DEFAULT_LATENCY: sb_default_latency = data[15:0];
      ADDR_LAT_INDEX:       sb_lat_index = data[9:0];
      ADDR_LAT_DATA:        sb_lat[sb_lat_index[9:3]][sb_lat_index[2:0]] = data[15:0];
      ADDR_DIE_INDEX:       sb_die_index = data[6:0];
      ADDR_CNT_ACCEPTED:    sb_count_accepted = 0;
      ADDR_CNT_DISPATCHED:  sb_count_dispatched = 0;
      ADDR_CNT_MISSES:      sb_count_misses = 0;
      ADDR_CNT_COMPLETIONS: sb_count_completions = 0;
      default: begin
        if (address >= ADDR_RATE && address < ADDR_RATE + 64)
          sb_rate[(address - ADDR_RATE) >> 2] = data[7:0];
        if (address >= ADDR_CREDIT && address < ADDR_CREDIT + 64)
          sb_credit[(address - ADDR_CREDIT) >> 2] = data[7:0];
      end
    endcase
  endfunction

  // Checked accesses
  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    ahb_result_t result;
    int die = int'(sb_lat_index[9:3]);
    int latency_class = int'(sb_lat_index[2:0]);
    bit [15:0] previous = sb_lat[die][latency_class];

    // The block writes the table before the transfer ends, and a read made before the end
    // may still return the old entry, so both values are accepted until then.
    if (address == ADDR_LAT_DATA) begin
      sb_lat_other[die][latency_class] = data[15:0];
      sb_lat_other_until[die][latency_class] = 64'h7FFF_FFFF_FFFF_FFFF;
    end

    ahb_transfer(1'b1, address, data, 3'd2, unused, result);
    if (result != AHB_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h ended with %s", data, address, result.name()));
    else
      model_register_write(address, data);

    if (address == ADDR_LAT_DATA) begin
      sb_lat_other[die][latency_class] = previous;
      sb_lat_other_until[die][latency_class] = ahb_end_cycle;
    end
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("read of 0x%03h ended with %s", address, result.name()));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, data, expected, mask));
  endtask

  task automatic set_latency(input int die, input int latency_class, input bit [15:0] value);
    reg_write(ADDR_LAT_INDEX, {22'h0, 7'(die), 3'(latency_class)});
    reg_write(ADDR_LAT_DATA, {16'h0, value});
  endtask

  task automatic read_die(input int die, output bit [31:0] vt, output bit [31:0] bu);
    reg_write(ADDR_DIE_INDEX, die);
    reg_read(ADDR_DIE_VT, vt);
    reg_read(ADDR_DIE_BUSY, bu);
  endtask

  // Tick divider and time base; the divider restarts with the NOW write
  task automatic set_time(input int unsigned divider, input bit [31:0] value);
    reg_write(ADDR_TICK_DIV, divider);
    reg_write(ADDR_NOW, value);
    sb_scrub_after_jump();
  endtask

  // PROTOCOL MONITOR
  bit ahb_previous_error_first = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn && !scan_mode) begin
      // Judged from the second hclk edge on, once the reset has acted
      if ((!hreadyout || hresp) && hcycle > 1)
        fail("hreadyout low or hresp high while hresetn is low");
      ahb_previous_error_first <= 1'b0;
    end else begin
      if (hresp && hreadyout && !ahb_previous_error_first)
        fail("ERROR response without its first cycle (hresp high, hreadyout low)");
      if (ahb_previous_error_first && !(hresp && hreadyout))
        fail("ERROR response not completed in its second cycle");
      ahb_previous_error_first <= hresp && !hreadyout;
    end
  end
