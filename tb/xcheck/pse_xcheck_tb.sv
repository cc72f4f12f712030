`timescale 1ns/1ps

module pse_xcheck_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real AHB_PERIOD  = 2.5;
  localparam real RESET_NS    = 40.0;
  localparam int  RUN_CYCLES  = 4000;
  localparam int  POINT_BEATS = 8;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_COMMIT  = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_ERROR   = 12'h010;
  localparam logic [11:0] REG_DROPPED = 12'h014;
  localparam logic [11:0] REG_THRESH0 = 12'h020;
  localparam logic [11:0] REG_SEED    = 12'h034;

  logic         core_clk;
  logic         core_rst_n;
  logic         ahb_clk;
  logic         ahb_rst_n;
  logic [127:0] pts_tdata;
  logic         pts_tvalid;
  logic         pts_tlast;
  wire          pts_tready;
  wire  [63:0]  dsc_tdata;
  wire          dsc_tvalid;
  wire          dsc_tlast;
  wire          dsc_tuser;
  logic         dsc_tready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  pse dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .pts_tdata     (pts_tdata),
    .pts_tvalid    (pts_tvalid),
    .pts_tlast     (pts_tlast),
    .pts_tready    (pts_tready),
    .dsc_tdata     (dsc_tdata),
    .dsc_tvalid    (dsc_tvalid),
    .dsc_tlast     (dsc_tlast),
    .dsc_tuser     (dsc_tuser),
    .dsc_tready    (dsc_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  int errors;
  int core_cycles_checked;
  int ahb_cycles_checked;
  bit core_checking;
  bit ahb_checking;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  initial begin
    core_clk = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ahb_clk starts off the core edges
  initial begin
    ahb_clk = 0;
    #(0.37);
    forever begin
      ahb_clk = 1;
      #(AHB_PERIOD / 2.0);
      ahb_clk = 0;
      #(AHB_PERIOD / 2.0);
    end
  end

  // checks on the falling edge, where every output has settled
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles_checked++;
      if ((^{pts_tready, dsc_tvalid, dsc_tlast, dsc_tuser, scan_out}) === 1'bx)
        fail($sformatf("unknown core output: pts_tready %b dsc_tvalid %b dsc_tlast %b dsc_tuser %b scan_out %b",
                       pts_tready, dsc_tvalid, dsc_tlast, dsc_tuser, scan_out));
      if (dsc_tvalid === 1'b1 && (^dsc_tdata) === 1'bx)
        fail($sformatf("unknown dsc_tdata %h while dsc_tvalid is high", dsc_tdata));
      if (dsc_tvalid === 1'b1)
        fail("dsc_tvalid high with no tile sent");
    end
  end

  always @(negedge ahb_clk) begin
    if (ahb_checking) begin
      ahb_cycles_checked++;
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx)
        fail($sformatf("unknown AHB response: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.1);
  endtask

  task automatic ahb_wait(input int cycles);
    repeat (cycles) @(posedge ahb_clk);
    #(0.2);
  endtask

  // single transfers, address phase then data phase, zero wait states
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_wait(1);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    ahb_wait(1);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_wait(1);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(negedge ahb_clk);
    data = ahb_hrdata;
    if ((^data) === 1'bx)
      fail($sformatf("unknown read data %h from 0x%03h", data, address));
    ahb_wait(1);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads %h, expected %h in bits %h", address, value, expected, mask));
  endtask

  task automatic ahb_access();
    logic [31:0] value;
    int polls;
    expect_register(REG_ID, 32'hFFFF_FF00, 32'h5053_0100);
    ahb_write(REG_THRESH0, 32'h4131_2111);
    ahb_write(REG_SEED, 32'h0000_0005);
    expect_register(REG_THRESH0, 32'hFFFF_FFFF, 32'h4131_2111);
    ahb_write(REG_COMMIT, 32'h1);
    polls = 0;
    do begin
      ahb_read(REG_COMMIT, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 100);
    if (value[0] !== 1'b0)
      fail("COMMIT.BUSY does not clear");
    expect_register(REG_STATUS, 32'h1, 32'h0);
  endtask

  // a short tile, which the ingest discards
  task automatic point_beats();
    int taken;
    int waited;
    taken = 0;
    waited = 0;
    while (taken < POINT_BEATS && waited < 1000) begin
      pts_tdata = {20'h0, 8'(200 - taken), 12'(100 + taken), 12'(2000), 12'(30 * taken),
                   20'h0, 8'(190 - taken), 12'(101 + taken), 12'(2001), 12'(30 * taken + 7)};
      pts_tlast = taken == POINT_BEATS - 1;
      pts_tvalid = 1;
      @(negedge core_clk);
      if (pts_tready === 1'b1)
        taken++;
      else
        waited++;
      core_wait(1);
    end
    pts_tvalid = 0;
    pts_tlast = 0;
    pts_tdata = '0;
    if (taken < POINT_BEATS)
      fail($sformatf("only %0d of %0d point beats taken", taken, POINT_BEATS));
  endtask

  initial begin
    realtime started;
    errors = 0;
    core_cycles_checked = 0;
    ahb_cycles_checked = 0;
    core_checking = 0;
    ahb_checking = 0;

    // inputs idle, both resets held for the minimum length and a little more
    core_rst_n = 0;
    ahb_rst_n = 0;
    pts_tdata = '0;
    pts_tvalid = 0;
    pts_tlast = 0;
    dsc_tready = 0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = '0;
    #(RESET_NS + 5.0);
    ahb_wait(1);
    ahb_rst_n = 1;
    core_wait(1);
    core_rst_n = 1;

    // checks start at the end of both resets
    core_checking = 1;
    ahb_checking = 1;
    started = $realtime;

    core_wait(1000);
    ahb_access();
    point_beats();
    core_wait(200);
    dsc_tready = 1;
    ahb_wait(48);
    expect_register(REG_DROPPED, 32'hFFFF, 32'h1);
    expect_register(REG_ERROR, 32'h1, 32'h1);
    while (core_cycles_checked < RUN_CYCLES)
      core_wait(1);

    $display("%0d core cycles and %0d AHB cycles checked from %0.3f ns", core_cycles_checked, ahb_cycles_checked, started);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(10 * RUN_CYCLES * CORE_PERIOD);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
