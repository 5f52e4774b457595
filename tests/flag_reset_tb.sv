// LOAD.LOST from a random start state, as scan shift leaves it, through each reset
`timescale 1ns/1ps

module flag_reset_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam real HCLK_PERIOD = 5.0;
  localparam real DRIVE_DELAY = 0.03;
  localparam int RESET_CLK_CYCLES = 2;
  localparam int RESET_HCLK_CYCLES = 2;
  localparam int WAIT_LIMIT = 200;
  localparam int GRANT_POLLS = 100;
  localparam logic [16:0] ADDR_CTRL = 17'h0_0004;
  localparam logic [16:0] ADDR_FEAT_SHIFT = 17'h0_0008;
  localparam logic [16:0] ADDR_LOAD = 17'h0_000C;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [63:0] feat_tdata;
  logic feat_tvalid;
  logic feat_tlast;
  logic feat_tready;
  logic [31:0] gain_tdata;
  logic gain_tvalid;
  logic gain_tlast;
  logic gain_tready;
  logic ahb_hsel;
  logic [16:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hokkaido_nr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .feat_tdata    (feat_tdata),
    .feat_tvalid   (feat_tvalid),
    .feat_tlast    (feat_tlast),
    .feat_tready   (feat_tready),
    .gain_tdata    (gain_tdata),
    .gain_tvalid   (gain_tvalid),
    .gain_tlast    (gain_tlast),
    .gain_tready   (gain_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, hclk from a drawn phase
  real hclk_phase;
  bit clocks_go;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_go);
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // The fabric holds this slave alone and is idle when the run starts, so
  // ahb_hready is high except in this slave's data phases.
  logic fabric_data_phase;

  initial fabric_data_phase = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      fabric_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = fabric_data_phase ? ahb_hreadyout : 1'b1;

  // output monitor, from the end of the reset
  bit checking;
  int unknowns;
  int failures;

  function automatic void fail(string message);
    failures++;
    $error("%s at %0.3f ns", message, $realtime);
  endfunction

  task automatic check_output(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("%s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(posedge clk or negedge clk or posedge hclk or negedge hclk) begin
    if (checking) begin
      check_output("feat_tready", 32'(feat_tready));
      check_output("gain_tvalid", 32'(gain_tvalid));
      check_output("ahb_hreadyout", 32'(ahb_hreadyout));
      check_output("ahb_hresp", 32'(ahb_hresp));
      check_output("scan_out", 32'(scan_out));
    end
  end

  // AHB-Lite transfers, one at a time, each started just after an hclk edge
  task automatic wait_ready(input string what, output bit hung);
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < WAIT_LIMIT);
    hung = (ahb_hready !== 1'b1);
    if (hung) begin
      fail($sformatf("%s: ahb_hready is %b after %0d hclk cycles", what, ahb_hready, WAIT_LIMIT));
    end
  endtask

  task automatic transfer(input logic [16:0] address, input logic write, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic response);
    bit hung;
    string what;
    what = $sformatf("%s of %h", write ? "write" : "read", address);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    wait_ready({what, ", address phase"}, hung);
    if (hung) begin
      $fatal(1, "FLAG RESET FAIL: the bus hangs in the address phase of the %s", what);
    end
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'd0;
    wait_ready({what, ", data phase"}, hung);
    if (hung) begin
      $fatal(1, "FLAG RESET FAIL: the bus hangs in the data phase of the %s", what);
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if ($isunknown(response) || (!write && !response && $isunknown(read_data))) begin
      fail($sformatf("%s ended with data %h and response %b", what, read_data, response));
    end
  endtask

  task automatic write_register(input logic [16:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic response;
    transfer(address, 1'b1, value, ignored, response);
    if (response !== 1'b0) begin
      fail($sformatf("write of %h to %h got ERROR", value, address));
    end
  endtask

  task automatic read_register(input logic [16:0] address, output logic [31:0] value);
    logic response;
    transfer(address, 1'b0, 32'd0, value, response);
    if (response !== 1'b0) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  // LOAD read with LOST expected at 0, no write having been lost since the last one
  task automatic read_load(output logic [31:0] value);
    read_register(ADDR_LOAD, value);
    if (value[31:3] !== '0) begin
      fail($sformatf("LOAD read %h: bits 31:3 not 0", value));
    end
    if (value[2] !== 1'b0) begin
      fail($sformatf("LOAD read %h: LOST is %b with no write lost", value, value[2]));
    end
  endtask

  // Register traffic after the reset: engine registers written and read back,
  // a load request granted and released, LOAD read between the steps
  task automatic traffic(input int seed);
    logic [31:0] value;
    logic [31:0] shift;
    int polls;

    shift = 32'(seed % 16);
    write_register(ADDR_FEAT_SHIFT, shift);
    write_register(ADDR_CTRL, 32'h2);
    read_register(ADDR_FEAT_SHIFT, value);
    if (value !== shift) begin
      fail($sformatf("FEAT_SHIFT read %h after a write of %h", value, shift));
    end
    read_register(ADDR_CTRL, value);
    if (value !== 32'h2) begin
      fail($sformatf("CTRL read %h after a write of 2", value));
    end
    read_load(value);

    write_register(ADDR_LOAD, 32'h1);
    polls = 0;
    do begin
      read_load(value);
      polls++;
    end while (value[1] !== 1'b1 && polls < GRANT_POLLS);
    if (value[1] !== 1'b1) begin
      fail($sformatf("LOAD.GRANT not seen in %0d reads after REQ = 1", GRANT_POLLS));
    end
    write_register(ADDR_LOAD, 32'h0);
    read_load(value);
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("LOAD read %h after the release", value));
    end
    $display("traffic: FEAT_SHIFT and CTRL read back, grant after %0d LOAD reads, LOST 0 in every read", polls);
  endtask

  // The reset synchronizers and the bridge's copies of the crossing reset
  // are outside the scan chains. They shift 0 in during scan shift, with
  // both reset pins high, so they start released here while every other
  // flip-flop keeps the value that was drawn for it.
  task automatic settle_unscanned();
    force dut.u_reset_engine.first = 1'b0;
    force dut.u_reset_engine.rst_out = 1'b0;
    force dut.u_reset_bus.first = 1'b0;
    force dut.u_reset_bus.rst_out = 1'b0;
    force dut.u_reset_cross_engine.first = 1'b0;
    force dut.u_reset_cross_engine.rst_out = 1'b0;
    force dut.u_reset_cross_bus.first = 1'b0;
    force dut.u_reset_cross_bus.rst_out = 1'b0;
    force dut.u_ahb_bridge.u_cross_rst_sync.first = 1'b0;
    force dut.u_ahb_bridge.u_cross_rst_sync.q = 1'b0;
    force dut.u_ahb_bridge.u_bus_side_sync.first = 1'b0;
    force dut.u_ahb_bridge.u_bus_side_sync.q = 1'b0;
    #(0.001);
    release dut.u_reset_engine.first;
    release dut.u_reset_engine.rst_out;
    release dut.u_reset_bus.first;
    release dut.u_reset_bus.rst_out;
    release dut.u_reset_cross_engine.first;
    release dut.u_reset_cross_engine.rst_out;
    release dut.u_reset_cross_bus.first;
    release dut.u_reset_cross_bus.rst_out;
    release dut.u_ahb_bridge.u_cross_rst_sync.first;
    release dut.u_ahb_bridge.u_cross_rst_sync.q;
    release dut.u_ahb_bridge.u_bus_side_sync.first;
    release dut.u_ahb_bridge.u_bus_side_sync.q;
  endtask

  // Watchdog, far beyond the run's length
  initial begin
    #(20_000.0);
    $fatal(1, "FLAG RESET FAIL: no end after 20 us");
  end

  int seed;
  string reset;
  real rst_n_offset;
  logic start_lost;
  logic start_pending;
  logic start_pending_late;
  logic [31:0] first_load;
  logic first_response;

  initial begin
    checking = 1'b0;
    unknowns = 0;
    failures = 0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    feat_tdata = '0;
    feat_tvalid = 1'b0;
    feat_tlast = 1'b0;
    gain_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("seed=%d", seed)) begin
      $fatal(1, "FLAG RESET FAIL: no +seed");
    end
    if (!$value$plusargs("reset=%s", reset) || !(reset inside {"both", "rst_n"})) begin
      $fatal(1, "FLAG RESET FAIL: +reset must be both or rst_n");
    end
    void'($urandom(seed));
    hclk_phase = 0.01 + 0.001 * $urandom_range(0, 4900);

    // The block's own assertions hold only from states that a reset has
    // reached, so they are off until the resets have acted.
    $assertoff(0, dut);

    // start state
    #(0.001);
    settle_unscanned();
    start_lost = dut.u_ahb_bridge.lost;
    start_pending = dut.u_ahb_bridge.pending;
    start_pending_late = dut.u_ahb_bridge.pending_late;
    clocks_go = 1'b1;

    // A few cycles from the start state, then the resets at a drawn point
    repeat ($urandom_range(1, 6)) @(posedge hclk);
    #(0.001 * $urandom_range(100, 4900));
    if (reset == "both") begin
      // hresetn with rst_n, the pins falling up to one hclk period apart in
      // either order and each released after its minimum
      rst_n_offset = 0.001 * $urandom_range(0, 10_000) - HCLK_PERIOD;
      fork
        begin
          if (rst_n_offset > 0.0) #(rst_n_offset);
          hresetn = 1'b0;
          #(RESET_HCLK_CYCLES * HCLK_PERIOD);
          hresetn = 1'b1;
        end
        begin
          if (rst_n_offset < 0.0) #(-rst_n_offset);
          rst_n = 1'b0;
          #(RESET_CLK_CYCLES * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join
      $display("hresetn low for %0d hclk periods, rst_n for %0d clk periods, falling %0.3f ns %s it",
               RESET_HCLK_CYCLES, RESET_CLK_CYCLES, rst_n_offset < 0.0 ? -rst_n_offset : rst_n_offset,
               rst_n_offset < 0.0 ? "after" : "before");
    end else begin
      rst_n = 1'b0;
      #(RESET_CLK_CYCLES * CLK_PERIOD);
      rst_n = 1'b1;
      $display("rst_n alone low for %0d clk periods", RESET_CLK_CYCLES);
    end

    // First word read of LOAD: in the first cycle after bus_rst falls, or
    // once engine transfers no longer get ERROR after rst_n alone
    fork
      begin
        if (reset == "both") begin
          @(negedge dut.bus_rst);
        end else begin
          wait (dut.u_ahb_bridge.cross_rst_hclk === 1'b1);
          wait (dut.u_ahb_bridge.cross_rst_hclk === 1'b0);
        end
      end
      begin
        #(8 * HCLK_PERIOD);
        $fatal(1, "FLAG RESET FAIL: the synchronized resets did not fall within eight hclk periods of the pins");
      end
    join_any
    disable fork;
    checking = 1'b1;
    $asserton(0, dut);
    transfer(ADDR_LOAD, 1'b0, 32'd0, first_load, first_response);

    if (reset == "both") begin
      $display("FLAG RESET both seed %0d: start LOST %b PENDING %b PENDING_LATE %b, first LOAD read %h %s",
               seed, start_lost, start_pending, start_pending_late, first_load, first_response ? "ERROR" : "OKAY");
      if (first_response !== 1'b0 || first_load !== 32'd0) begin
        fail($sformatf("first LOAD read after hresetn gave %h with response %b, expected 0 with OKAY",
                       first_load, first_response));
      end
      wait (dut.u_ahb_bridge.cross_rst_hclk === 1'b0);
      @(posedge hclk);
    end else begin
      $display("FLAG RESET rst_n seed %0d: start LOST %b PENDING %b PENDING_LATE %b, first LOAD read %h %s, LOST %b %s",
               seed, start_lost, start_pending, start_pending_late, first_load, first_response ? "ERROR" : "OKAY",
               first_load[2], "with no write issued before the reset");
      if (first_response !== 1'b0 || $isunknown(first_load) || first_load[31:3] !== '0) begin
        fail($sformatf("first LOAD read after rst_n gave %h with response %b", first_load, first_response));
      end
    end

    traffic(seed);
    repeat (4) @(posedge hclk);

    if (unknowns == 0 && failures == 0) begin
      $display("FLAG RESET PASS: %s, seed %0d, at %0.1f ns", reset, seed, $realtime);
    end else begin
      $display("FLAG RESET FAIL: %s, seed %0d, %0d unknown output samples, %0d other errors", reset, seed, unknowns,
               failures);
    end
    $finish;
  end

endmodule
