// Control outputs known after the shortest resets, starting from X
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.740;
  localparam real HCLK_PERIOD = 5.0;
  localparam real DRIVE_DELAY = 0.03;
  localparam real RESET_START = 0.1;
  localparam int RESET_CLK_CYCLES = 2;
  localparam int RESET_HCLK_CYCLES = 2;
  localparam int HOP_BEATS = 64;
  localparam logic [16:0] ADDR_ID = 17'h0_0000;
  localparam logic [16:0] ADDR_STATUS = 17'h0_0010;
  localparam logic [31:0] ID_VALUE = 32'h484E_0008;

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

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // The AHB fabric holds this slave alone. Its data phase register resets
  // with hresetn, so ahb_hready is high at power-up and follows ahb_hreadyout
  // only in this slave's data phases. +tie_hready feeds ahb_hreadyout straight
  // back instead.
  bit tie_hready;
  logic fabric_data_phase;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      fabric_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = tie_hready ? ahb_hreadyout : (fabric_data_phase ? ahb_hreadyout : 1'b1);

  // Output monitor, on every edge of both clocks once reset has ended
  bit checking;
  int unknowns;
  int failures;

  task automatic check_output(string name, logic [15:0] value, int width);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("%s is %s at %0.3f ns", name, width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value),
               $realtime);
      end
    end
  endtask

  always @(posedge clk or negedge clk or posedge hclk or negedge hclk) begin
    if (checking) begin
      check_output("feat_tready", 16'(feat_tready), 1);
      check_output("gain_tvalid", 16'(gain_tvalid), 1);
      check_output("gain_tlast", 16'(gain_tlast), 1);
      check_output("ahb_hreadyout", 16'(ahb_hreadyout), 1);
      check_output("ahb_hresp", 16'(ahb_hresp), 1);
      check_output("scan_out", scan_out, 16);
    end
  end

  // AHB-Lite read of one word. A transfer still waiting after WAIT_LIMIT
  // cycles is given up.
  localparam int WAIT_LIMIT = 64;

  task automatic wait_ready(input string what);
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < WAIT_LIMIT);
    if (ahb_hready !== 1'b1) begin
      $error("%s: ahb_hready is %b after %0d cycles", what, ahb_hready, WAIT_LIMIT);
      failures++;
    end
  endtask

  task automatic ahb_read(input logic [16:0] address, output logic [31:0] data, output logic response);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    wait_ready("address phase");
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_ready("data phase");
    data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  // One hop of feature beats, feat_tlast on the last
  task automatic send_hop();
    int beat;
    int cycles;
    beat = 0;
    cycles = 0;
    @(posedge clk);
    #(DRIVE_DELAY);
    while (beat < HOP_BEATS && cycles < 4 * HOP_BEATS) begin
      feat_tvalid = 1'b1;
      feat_tlast = (beat == HOP_BEATS - 1);
      feat_tdata = {16'(beat), 16'(3 * beat), 16'(-beat), 16'(beat << 4)};
      @(posedge clk);
      if (feat_tready === 1'b1) begin
        beat++;
      end
      cycles++;
      #(DRIVE_DELAY);
    end
    feat_tvalid = 1'b0;
    feat_tlast = 1'b0;
    if (beat < HOP_BEATS) begin
      $error("feature stream: %0d of %0d beats taken in %0d cycles", beat, HOP_BEATS, cycles);
      failures++;
    end
  endtask

  // Watchdog, far beyond the run's length
  initial begin
    #(10_000.0);
    $fatal(1, "FOUR STATE FAIL: no end after 10 us");
  end

  logic [31:0] data;
  logic response;

  initial begin
    tie_hready = $test$plusargs("tie_hready");
    checking = 1'b0;
    unknowns = 0;
    failures = 0;

    // Inputs other than the resets are quiet from the start.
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

    // Both resets asserted together, each released after its minimum length
    #(RESET_START);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      #(RESET_CLK_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      #(RESET_HCLK_CYCLES * HCLK_PERIOD) hresetn = 1'b1;
    join

    // Reset ends when the last synchronized reset falls.
    fork
      begin
        wait (dut.engine_rst === 1'b0 && dut.cross_rst_engine === 1'b0 &&
              dut.bus_rst === 1'b0 && dut.cross_rst_bus === 1'b0);
      end
      begin
        #(4 * HCLK_PERIOD);
        $fatal(1, "the synchronized resets did not fall within four hclk periods of the pins");
      end
    join_any
    disable fork;
    checking = 1'b1;
    $display("reset ended at %0.3f ns", $realtime);

    // Idle, then AHB reads of the ID and STATUS registers
    repeat (20) @(posedge hclk);
    ahb_read(ADDR_ID, data, response);
    $display("ID read %h, response %b", data, response);
    if (data !== ID_VALUE || response !== 1'b0) begin
      $error("ID read gave %h with response %b", data, response);
      failures++;
    end
    ahb_read(ADDR_STATUS, data, response);
    $display("STATUS read %h, response %b", data, response);
    if ($isunknown(data) || response !== 1'b0) begin
      $error("STATUS read gave %h with response %b", data, response);
      failures++;
    end

    // One hop of feature beats, then idle
    send_hop();
    repeat (20) @(posedge hclk);

    if (unknowns == 0 && failures == 0) begin
      $display("FOUR STATE PASS: control outputs known from the end of reset to %0.1f ns", $realtime);
    end else begin
      $display("FOUR STATE FAIL: %0d unknown output samples, %0d other errors", unknowns, failures);
    end
    $finish;
  end

endmodule
