// AHB crossing unit test

`timescale 1ps / 1ps

module tb_ahb_crossing;

  localparam int CLK_HALF = 370;
  localparam int HCLK_HALF = 1000;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_rst_n;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        access_valid;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  logic        tile_in_flight = 1'b0;
  logic [8:0][31:0] config_words;
  logic        table_valid;
  logic        table_access;
  logic        table_write;
  logic [7:0]  table_step;
  logic [251:0] table_wdata;
  logic        table_rdata_valid;
  logic        coef_ready;
  logic [251:0] table_data;
  logic        table_busy;
  logic [1:0][127:0] bist_rdata;

  int errors = 0;
  int performed = 0;
  logic outstanding = 1'b0;
  int wait_min = 1000;
  int wait_max = 0;
  string inject = "";

  always #(CLK_HALF) clk = !clk;
  always #(HCLK_HALF) hclk = !hclk;

  rcf_reset_sync u_rst_core (.clk(clk), .async_rst_n(rst_n), .test_mode(1'b0), .sync_rst_n(core_rst_n));

  rcf_ahb_slave u_ahb (
    .hclk (hclk), .hresetn (hresetn), .clk (clk), .core_rst_n (core_rst_n),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite),
    .ahb_hsize (hsize), .ahb_hwdata (hwdata), .ahb_hready (hreadyout),
    .ahb_hreadyout (hreadyout), .ahb_hresp (hresp), .ahb_hrdata (hrdata),
    .access_valid (access_valid), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .access_done (access_done), .access_error (access_error),
    .access_rdata (access_rdata)
  );

  rcf_regs u_regs (
    .clk (clk), .rst_n (core_rst_n),
    .access_valid (access_valid), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .access_done (access_done), .access_error (access_error),
    .access_rdata (access_rdata),
    .tile_in_flight (tile_in_flight), .bist_running (1'b0), .bist_done (1'b0), .bist_failed (1'b0),
    .bist_clear_table (1'b0), .record_sent (1'b0), .tile_error (1'b0),
    .load_cycles (32'd0), .iter_cycles (32'd0), .tile_cycles (32'd0),
    .config_words (config_words), .table_valid (table_valid),
    .table_access (table_access), .table_write (table_write), .table_step (table_step),
    .table_wdata (table_wdata), .table_rdata_valid (table_rdata_valid), .table_rdata (table_data),
    .table_busy (table_busy)
  );

  rcf_kernel_table u_table (
    .clk (clk), .rst_n (core_rst_n), .bist_select (1'b0),
    .read_valid (1'b0), .read_step (8'd0),
    .host_valid (table_access), .host_write (table_write), .host_step (table_step), .host_wdata (table_wdata),
    .coef_ready (coef_ready), .host_rdata_valid (table_rdata_valid), .table_data (table_data),
    .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_wdata (128'd0), .bist_rdata (bist_rdata)
  );

  // Every core access must belong to a transfer that the master issued and
  // that has not reached the core yet
  always @(posedge clk) begin
    if (access_valid) begin
      performed++;
      if (!outstanding) begin
        $display("FAIL: core access %0d without a bus transfer (addr 0x%0h)", performed, access_addr * 4);
        errors++;
      end
      outstanding = 1'b0;
    end
  end

  // Run one AHB-Lite transfer, return response and wait states
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic resp,
                          output int waits);
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #100;
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    if (size == 3'd2 && addr[1:0] == 2'b00 && hresetn) begin
      outstanding = 1'b1;
    end
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    @(posedge hclk);
    while (!hreadyout) begin
      waits++;
      @(posedge hclk);
    end
    resp = hresp;
    rdata = hrdata;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic resp;
    int waits;
    transfer(1'b0, addr, 32'd0, 3'd2, rdata, resp, waits);
    if (resp || rdata !== value) begin
      $display("FAIL: %s: read 0x%03h gave 0x%08h resp %0d, expected 0x%08h OKAY", what, addr, rdata, resp, value);
      errors++;
    end
    if (!resp) begin
      wait_min = waits < wait_min ? waits : wait_min;
      wait_max = waits > wait_max ? waits : wait_max;
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic error,
                              input string what);
    logic [31:0] rdata;
    logic resp;
    int waits;
    logic [2:0] size;
    size = (inject == "size" && addr == 16'h010) ? 3'd1 : 3'd2;
    transfer(1'b1, addr, value, size, rdata, resp, waits);
    if (resp !== error) begin
      $display("FAIL: %s: write 0x%03h gave resp %0d, expected %0d", what, addr, resp, error);
      errors++;
    end
    if (!resp) begin
      wait_min = waits < wait_min ? waits : wait_min;
      wait_max = waits > wait_max ? waits : wait_max;
    end
  endtask

  task automatic expect_error_size(input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    logic resp;
    int waits;
    transfer(1'b0, addr, 32'd0, size, rdata, resp, waits);
    if (resp !== 1'b1) begin
      $display("FAIL: %s: expected ERROR", what);
      errors++;
    end
  endtask

  // Check the two-cycle ERROR shape on every response
  logic hresp_last;
  logic hreadyout_last;
  always @(posedge hclk) begin
    hresp_last <= hresp;
    hreadyout_last <= hreadyout;
    if (hresp && hreadyout && !(hresp_last && !hreadyout_last)) begin
      $display("FAIL: ERROR response without its first cycle");
      errors++;
    end
  end

  initial begin
    logic [31:0] rdata;
    logic resp;
    int waits;
    int offset;

    void'($value$plusargs("inject=%s", inject));
    $display("tb_ahb_crossing: start (inject '%s')", inject);

    // Reset both sides
    #20000;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #10000;

    $display("tb_ahb_crossing: register reads and writes");
    expect_read(16'h000, 32'h52434631, "ID");
    expect_read(16'h018, 32'h3F800000, "PARAM_G reset");
    expect_write(16'h010, 32'h12345678, 1'b0, "PARAM_B write");
    expect_read(16'h010, 32'h12345678, "PARAM_B read back");
    expect_write(16'h000, 32'hFFFFFFFF, 1'b0, "write to ID is ignored");
    expect_read(16'h000, 32'h52434631, "ID unchanged");
    expect_write(16'h034, 32'h00000003, 1'b0, "TABLE_CTRL write");
    expect_read(16'h034, 32'h00000001, "TABLE_CTRL bit 0 only");
    expect_read(16'h004, 32'h00000002, "STATUS table valid");

    $display("tb_ahb_crossing: table write and read back");
    expect_write(16'h040, 32'h001FFFFF, 1'b0, "COEF0");
    expect_write(16'h054, 32'h000ABCDE, 1'b0, "COEF5");
    expect_write(16'h058, 32'hFFF12345, 1'b0, "COEF6");
    expect_write(16'h06C, 32'h00054321, 1'b0, "COEF11");
    expect_read(16'h040, 32'hFFFFFFFF, "COEF0 sign-extended");
    expect_read(16'h058, 32'hFFF12345, "COEF6 sign-extended");
    expect_write(16'h070, 32'h00000105, 1'b0, "TABLE_WRITE step 5");
    expect_write(16'h040, 32'h0, 1'b0, "clear COEF0");
    expect_write(16'h054, 32'h0, 1'b0, "clear COEF5");
    expect_write(16'h058, 32'h0, 1'b0, "clear COEF6");
    expect_write(16'h06C, 32'h0, 1'b0, "clear COEF11");
    expect_write(16'h074, 32'h00000005, 1'b0, "TABLE_READ step 5");
    expect_read(16'h040, 32'hFFFFFFFF, "COEF0 from table");
    expect_read(16'h054, 32'h000ABCDE, "COEF5 from table");
    expect_read(16'h058, 32'hFFF12345, "COEF6 from table");
    expect_read(16'h06C, 32'h00054321, "COEF11 from table");
    expect_read(16'h070, 32'h0, "TABLE_WRITE reads 0");

    $display("tb_ahb_crossing: error responses");
    expect_error_size(16'h000, 3'd1, "halfword size");
    expect_error_size(16'h000, 3'd3, "doubleword size");
    expect_error_size(16'h002, 3'd2, "unaligned address");
    expect_read(16'h000, 32'h52434631, "ID after errors");
    expect_write(16'h038, 32'h0, 1'b1, "hole at 0x038");
    expect_write(16'h08C, 32'h0, 1'b1, "beyond the map");
    expect_write(16'h4010, 32'h0, 1'b1, "upper address bits");
    tile_in_flight = 1'b1;
    expect_write(16'h070, 32'h0, 1'b1, "TABLE_WRITE in flight");
    expect_write(16'h074, 32'h0, 1'b1, "TABLE_READ in flight");
    expect_write(16'h014, 32'h41200000, 1'b0, "PARAM_S in flight");
    tile_in_flight = 1'b0;
    expect_read(16'h040, 32'hFFFFFFFF, "COEF0 unchanged by refused TABLE_READ");

    $display("tb_ahb_crossing: IDLE and BUSY take no wait states");
    @(posedge hclk);
    #100;
    hsel = 1'b1;
    htrans = 2'b00;
    repeat (3) begin
      @(posedge hclk);
      if (!hreadyout || hresp) begin
        $display("FAIL: IDLE transfer not answered OKAY at once");
        errors++;
      end
    end
    #100;
    htrans = 2'b01;
    @(posedge hclk);
    if (!hreadyout || hresp) begin
      $display("FAIL: BUSY transfer not answered OKAY at once");
      errors++;
    end
    #100;
    hsel = 1'b0;
    htrans = 2'b00;

    $display("tb_ahb_crossing: core reset during an access");
    for (offset = 0; offset < 16; offset++) begin
      fork
        transfer(1'b1, 16'h014, 32'h3F000000, 3'd2, rdata, resp, waits);
        begin
          #(offset * 700 + 2500);
          rst_n = 1'b0;
          #16000;
          outstanding = 1'b0;
          rst_n = 1'b1;
        end
      join
      #12000;
      if (!resp && offset < 8) begin
        $display("FAIL: access waiting at the core reset (offset %0d) ended OKAY", offset);
        errors++;
      end
      expect_read(16'h014, 32'h00000000, "PARAM_S cleared by the core reset");
    end

    $display("tb_ahb_crossing: access while the core is in reset");
    rst_n = 1'b0;
    #4000;
    expect_write(16'h010, 32'h11111111, 1'b1, "write during core reset");
    expect_write(16'h000, 32'h0, 1'b1, "read during core reset");
    outstanding = 1'b0;
    rst_n = 1'b1;
    #8000;
    expect_read(16'h010, 32'h00000000, "PARAM_B after core reset");

    $display("tb_ahb_crossing: AHB reset alone during an access");
    expect_write(16'h01C, 32'h00000000, 1'b0, "PARAM_O clear");
    for (offset = 0; offset < 24; offset++) begin
      fork
        begin
          transfer(1'b1, 16'h01C, 32'h40000000 + offset, 3'd2, rdata, resp, waits);
        end
        begin
          #(offset * 500 + 3000);
          hresetn = 1'b0;
          #16000;
          outstanding = 1'b0;
          @(posedge hclk);
          #100;
          hresetn = 1'b1;
        end
      join
      hsel = 1'b0;
      htrans = 2'b00;
      #20000;
      expect_read(16'h018, 32'h3F800000, "PARAM_G untouched by AHB reset");
    end

    // Check that nothing reaches the core after the last AHB reset
    begin
      int performed_before;
      performed_before = performed;
      #40000;
      if (performed != performed_before) begin
        $display("FAIL: core access after an AHB reset without a transfer");
        errors++;
      end
    end

    $display("tb_ahb_crossing: OKAY accesses took %0d to %0d wait states", wait_min, wait_max);
    if (wait_min < 4 || wait_max > 10) begin
      $display("FAIL: wait states outside 4 to 10");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "tb_ahb_crossing: FAIL (%0d errors)", errors);
    end
    $display("tb_ahb_crossing: PASS");
    $finish;
  end

endmodule
