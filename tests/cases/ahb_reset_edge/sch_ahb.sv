// AHB-Lite slave, with the acknowledge event cleared by the crossing reset under readers that do not share it (a bad input for the AHB reset-edge check).
module sch_ahb (
  input  logic        hclk,
  input  logic        fabric_rst_n,             // hresetn alone, released on hclk
  input  logic        crossing_rst_n,           // both resets, released on hclk
  input  logic        main_reset_n,             // raw main reset, read through a synchronizer
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request_toggle,
  output logic [5:0]  transfer_address,         // word address, bits 7:2
  output logic        transfer_write,
  output logic [31:0] transfer_write_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic [11:0] address;
  logic [2:0]  size;
  logic        address_phase;
  logic        mapped;
  logic        legal;
  logic        refuse;
  logic        issue;
  logic        main_down;
  logic        crossing_ready;
  logic        acknowledge_seen;
  logic        acknowledge_last;
  logic        acknowledge_arrived;
  logic        acknowledge_event;

  // RESET VIEWS
  // Both are cleared by hresetn only, so that after hresetn alone the main domain reads as up.
  sch_sync u_main_down_sync (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (!main_reset_n),
    .q     (main_down)
  );

  sch_sync u_crossing_ready_sync (
    .clk   (hclk),
    .rst_n (fabric_rst_n),
    .d     (crossing_rst_n),
    .q     (crossing_ready)
  );

  // ADDRESS PHASE
  assign address_phase = hsel & htrans[1] & hready & (state == IDLE);

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      address <= haddr;
      size <= hsize;
      transfer_write <= hwrite;
    end
  end

  assign transfer_address = address[7:2];

  // DECODE
  always_comb begin
    mapped = 1'b0;
    if (address[7:2] <= 6'd6) begin
      mapped = 1'b1;
    end
    if (address[7:2] >= 6'd8 && address[7:2] <= 6'd12) begin
      mapped = 1'b1;
    end
    if (address[7:2] >= 6'd16 && address[7:2] <= 6'd54) begin
      mapped = 1'b1;
    end
  end

  assign legal = mapped & (address[11:8] == 4'd0) & (address[1:0] == 2'd0) & (size == 3'd2);
  assign refuse = !legal | main_down;
  assign issue = (state == DECODE) & !refuse & crossing_ready;

  always_ff @(posedge hclk) begin
    if (state == DECODE) begin
      transfer_write_data <= hwdata;
    end
  end

  // STATE
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (address_phase) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refuse) begin
            state <= ERROR;
          end else if (crossing_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_event) begin
            state <= IDLE;
          end else if (!crossing_ready) begin
            state <= ERROR;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= !address_phase;
          hresp <= 1'b0;
        end
        DECODE: begin
          if (refuse) begin
            hresp <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_event) begin
            hreadyout <= 1'b1;
          end else if (!crossing_ready) begin
            hresp <= 1'b1;
          end
        end
        default: begin
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      hrdata <= '0;
    end else if ((state == WAIT) && acknowledge_arrived && !transfer_write) begin
      hrdata <= response_data;
    end
  end

  // CROSSING
  // Read data is taken straight from the synchronizer output, a cycle ahead of
  // the response. The event that ends the access is registered under the
  // crossing reset, so the clearing of both toggles by rst_n never looks like
  // an acknowledge.
  sch_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (crossing_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  assign acknowledge_arrived = acknowledge_seen ^ acknowledge_last;

  always_ff @(posedge hclk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      request_toggle <= 1'b0;
      acknowledge_last <= 1'b0;
      acknowledge_event <= 1'b0;
    end else begin
      if (issue) begin
        request_toggle <= !request_toggle;
      end
      acknowledge_last <= acknowledge_seen;
      acknowledge_event <= acknowledge_arrived;
    end
  end

endmodule
