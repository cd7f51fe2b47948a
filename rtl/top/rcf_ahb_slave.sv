// AHB-Lite slave

module rcf_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_SEND,
    BUS_WAIT,
    BUS_ERROR1,
    BUS_ERROR2
  } bus_state_t;

  bus_state_t  bus_state;
  logic        request_toggle;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        core_up;
  logic        ack_sync;
  logic        ack_last;
  logic        ack_arrived;
  logic        transfer;
  logic        transfer_bad;
  logic        unused_htrans;

  logic        ahb_live;
  logic        request_sync;
  logic        request_last;
  logic        ahb_up;
  logic        ack_toggle;
  logic        core_busy;
  logic        response_error;
  logic [31:0] response_rdata;

  // Answer the bus on hclk
  rcf_sync u_core_up_sync (
    .clk      (hclk),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  rcf_sync u_ack_sync (
    .clk      (hclk),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // Take NONSEQ and SEQ alike
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign unused_htrans = ahb_htrans[0];
  assign transfer_bad = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00) || !core_up;

  // The acknowledge must match on two samples in a row. A core reset clears
  // the core side's toggle one clk cycle after the reset itself falls, so the
  // second sample lets core_up fall first and the access ends with ERROR.
  assign ack_arrived = (ack_sync == request_toggle) && (ack_last == request_toggle);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      request_toggle <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      ack_last <= ack_sync;

      case (bus_state)
        BUS_IDLE,
        BUS_ERROR2: begin
          ahb_hresp <= 1'b0;
          ahb_hreadyout <= 1'b1;
          bus_state <= BUS_IDLE;
          if (transfer && transfer_bad) begin
            ahb_hresp <= 1'b1;
            ahb_hreadyout <= 1'b0;
            bus_state <= BUS_ERROR1;
          end else if (transfer) begin
            ahb_hreadyout <= 1'b0;
            bus_state <= BUS_SEND;
          end
        end

        BUS_SEND: begin
          if (!core_up) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR1;
          end else begin
            request_toggle <= !request_toggle;
            bus_state <= BUS_WAIT;
          end
        end

        BUS_WAIT: begin
          if (!core_up) begin
            request_toggle <= 1'b0;
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR1;
          end else if (ack_arrived && response_error) begin
            ahb_hresp <= 1'b1;
            bus_state <= BUS_ERROR1;
          end else if (ack_arrived) begin
            ahb_hreadyout <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end

        BUS_ERROR1: begin
          ahb_hreadyout <= 1'b1;
          bus_state <= BUS_ERROR2;
        end

        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase

      // Drop a stale toggle while the core is in reset
      if (!core_up && bus_state != BUS_WAIT) begin
        request_toggle <= 1'b0;
      end
    end
  end

  // Tell the core side that the bus side is out of reset
  always_ff @(posedge hclk) begin
    ahb_live <= hresetn;
  end

  // Hold the request for the crossing
  always_ff @(posedge hclk) begin
    if (transfer && (bus_state == BUS_IDLE || bus_state == BUS_ERROR2)) begin
      request_write <= ahb_hwrite;
      request_addr <= ahb_haddr[15:2];
    end
    if (bus_state == BUS_SEND) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // Read data, defined from reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (bus_state == BUS_WAIT && ack_arrived) begin
      ahb_hrdata <= response_rdata;
    end
  end

  // Serve the core side on clk
  rcf_sync u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  rcf_sync u_ahb_up_sync (
    .clk      (clk),
    .async_in (ahb_live),
    .sync_out (ahb_up)
  );

  // Take a request only after two equal samples. An AHB reset clears the
  // toggle and ahb_live at the same hclk edge, and their synchronizers can
  // resolve that edge one clk cycle apart. The extra sample covers that
  // cycle, so a reset never looks like a new request.
  always_ff @(posedge clk) begin
    if (!core_rst_n || !ahb_up) begin
      request_last <= 1'b0;
      ack_toggle <= 1'b0;
      core_busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_last <= request_sync;
      access_valid <= 1'b0;
      if (!core_busy && request_sync != ack_toggle && request_sync == request_last) begin
        access_valid <= 1'b1;
        core_busy <= 1'b1;
      end
      if (access_done && core_busy) begin
        ack_toggle <= request_sync;
        core_busy <= 1'b0;
      end
    end
  end

  // Hold the response for the bus side
  always_ff @(posedge clk) begin
    if (access_done) begin
      response_error <= access_error;
      response_rdata <= access_rdata;
    end
  end

  assign access_write = request_write;
  assign access_addr = request_addr;
  assign access_wdata = request_wdata;

endmodule
