// Shift test of the stitched scan chains on the placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 8192;
  localparam real PERIOD = 10.0;
  localparam real HCLK_OFFSET = 2.5;

  logic clk;
  logic hclk;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic feat_tready;
  logic [31:0] gain_tdata;
  logic gain_tvalid;
  logic gain_tlast;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // Functional inputs stay quiet, since shift mode must not depend on them.
  hokkaido_nr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .feat_tdata    (64'd0),
    .feat_tvalid   (1'b0),
    .feat_tlast    (1'b0),
    .feat_tready   (feat_tready),
    .gain_tdata    (gain_tdata),
    .gain_tvalid   (gain_tvalid),
    .gain_tlast    (gain_tlast),
    .gain_tready   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (17'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, both 100 MHz, hclk a quarter period late
  initial begin
    clk = 1'b1;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b1;
    #(HCLK_OFFSET);
    forever #(PERIOD / 2.0) hclk = ~hclk;
  end

  // Expected chains from the netlist trace: index, length, inversion
  int expected_length [CHAINS];
  bit expected_invert [CHAINS];
  int flush_cycles;
  int pattern_cycles;

  logic pattern [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];

  task automatic read_expected();
    string path;
    int file;
    int index;
    int length;
    int invert;
    int lines;
    int longest;
    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "no +expect=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    lines = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", index, length, invert) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "chain %0d in %s is out of range", index, path);
      end
      expected_length[index] = length;
      expected_invert[index] = invert[0];
      longest = (length > longest) ? length : longest;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, lines, CHAINS);
    end
    flush_cycles = longest + 64;
    pattern_cycles = longest + 256;
    if (flush_cycles + pattern_cycles + 1 > DEPTH) begin
      $fatal(1, "chains of %0d flip-flops exceed the test's depth", longest);
    end
  endtask

  // Zeros first, so every intact chain holds known values, then a random
  // pattern that begins with a one, so its head marks the chain length.
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < DEPTH; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < flush_cycles) begin
          pattern[chain][cycle] = 1'b0;
        end else if (cycle == flush_cycles) begin
          pattern[chain][cycle] = 1'b1;
        end else begin
          pattern[chain][cycle] = state[0];
        end
      end
    end
  endtask

  // Inputs change and outputs are read at the falling edge of the chain's clock.
  task automatic shift(input int first, input int last, input bit on_hclk);
    for (int cycle = 0; cycle <= flush_cycles + pattern_cycles; cycle++) begin
      if (on_hclk) begin
        @(negedge hclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = first; chain <= last; chain++) begin
        if (cycle > 0) begin
          observed[chain][cycle - 1] = scan_out[chain];
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // Length and inversion as seen at scan_out, then every bit of the pattern
  int failures;

  task automatic check_chain(input int chain);
    logic flushed;
    int head;
    int length;
    bit invert;
    int wrong;
    int first_wrong;
    logic expected;
    flushed = observed[chain][flush_cycles - 1];
    head = -1;
    if ($isunknown(flushed)) begin
      $error("chain %0d: scan_out[%0d] is %b after %0d cycles of zeros", chain, chain, flushed, flush_cycles);
      failures++;
      return;
    end
    for (int cycle = flush_cycles; cycle < flush_cycles + pattern_cycles; cycle++) begin
      if (observed[chain][cycle] !== flushed) begin
        head = cycle;
        break;
      end
    end
    if (head < 0) begin
      $error("chain %0d: the pattern never reached scan_out[%0d]", chain, chain);
      failures++;
      return;
    end
    length = head - flush_cycles + 1;
    invert = flushed;
    wrong = 0;
    first_wrong = -1;
    for (int cycle = flush_cycles; cycle < flush_cycles + pattern_cycles; cycle++) begin
      if (cycle - length + 1 < flush_cycles) begin
        expected = invert;
      end else begin
        expected = pattern[chain][cycle - length + 1] ^ invert;
      end
      if (observed[chain][cycle] !== expected) begin
        if (first_wrong < 0) begin
          first_wrong = cycle;
        end
        wrong++;
      end
    end
    $display("chain %2d: length %5d, inverting %0d (netlist: %5d, %0d), %0d of %0d bits wrong",
             chain, length, invert, expected_length[chain], expected_invert[chain], wrong, pattern_cycles);
    if (wrong > 0) begin
      $error("chain %0d: %0d bits differ from the pattern, the first in cycle %0d", chain, wrong, first_wrong);
      failures++;
    end
    if (length != expected_length[chain] || invert != expected_invert[chain]) begin
      $error("chain %0d: length %0d and inversion %0d, the netlist gives %0d and %0d",
             chain, length, invert, expected_length[chain], expected_invert[chain]);
      failures++;
    end
  endtask

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;
    read_expected();
    make_patterns();

    fork
      shift(0, 0, 1'b1);
      shift(1, CHAINS - 1, 1'b0);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, flush_cycles + pattern_cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
