// Self-checking top-level testbench of hokkaido_nr
module hokkaido_nr_tb;
  import hnr_model_pkg::*;
  import hnr_bench_pkg::*;

  localparam int HOP_BEATS = 64;
  localparam int FRAME_BUDGET = 131072;
  localparam int RECURRENCE_LIMIT = 22;
  localparam int FRAME_STEPS_PER_R = 120;

  // Inputs change this long after the clock edge, so no input races the edge that samples it
  localparam real DRIVE_DELAY = 0.03;

  localparam logic [16:0] ADDR_ID = 17'h0_0000;
  localparam logic [16:0] ADDR_CTRL = 17'h0_0004;
  localparam logic [16:0] ADDR_FEAT_SHIFT = 17'h0_0008;
  localparam logic [16:0] ADDR_LOAD = 17'h0_000C;
  localparam logic [16:0] ADDR_STATUS = 17'h0_0010;
  localparam logic [16:0] ADDR_FRAMES = 17'h0_0014;
  localparam logic [16:0] ADDR_FRAME_CYCLES = 17'h0_0018;
  localparam logic [16:0] ADDR_HOP_DROPS = 17'h0_001C;
  localparam logic [16:0] ADDR_WINDOW = 17'h1_0000;
  localparam logic [31:0] ID_BASE = 32'h484E_0000;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // Clocks and resets
  real clk_period;
  real hclk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  event clk_sample;
  event hclk_sample;
  longint clk_cycle;
  longint hclk_cycle;

  // Ports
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
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hokkaido_nr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .feat_tdata(feat_tdata),
    .feat_tvalid(feat_tvalid),
    .feat_tlast(feat_tlast),
    .feat_tready(feat_tready),
    .gain_tdata(gain_tdata),
    .gain_tvalid(gain_tvalid),
    .gain_tlast(gain_tlast),
    .gain_tready(gain_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int seed;
  int errors;
  bit judge;
  hnr_model model;

  // Design size, from the ID register at start-up
  int columns;
  int frame_limit;
  logic [31:0] id_value;

  // Loop bounds kept in variables, so that the simulator does not unroll bench loops
  int bands;
  int features;
  int units;
  int hop_beats;
  int gain_beats;
  int window_words;
  int sets;
  int rows;
  int inputs;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Clock generation, with a sample point 2 ps before every rising edge
  realtime clk_rise_time;
  realtime hclk_rise_time;

  initial begin
    clk_period = 0.7407;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 0;
    clk_cycle = 0;
    #0.2;
    forever begin
      #(clk_period / 2.0 - 0.002);
      ->clk_sample;
      #0.002;
      clk_rise_time = $realtime;
      clk_cycle++;
      clk = 1;
      #(clk_period / 2.0);
      clk = 0;
    end
  end

  initial begin
    hclk_period = 5.0;
    hclk = 0;
    hclk_cycle = 0;
    #1.1;
    forever begin
      #(hclk_period / 2.0 - 0.002);
      ->hclk_sample;
      #0.002;
      hclk_rise_time = $realtime;
      hclk_cycle++;
      hclk = 1;
      #(hclk_period / 2.0);
      hclk = 0;
    end
  end

  // Reset tracking: edges seen since each reset pin rose
  int engine_release_edges;
  int bus_release_edges_clk;
  int bus_release_edges;
  int cross_release_edges;
  longint hresetn_rise_edge;

  always @(posedge clk) begin
    if (!rst_n)
      engine_release_edges <= 0;
    else if (engine_release_edges < 1000)
      engine_release_edges <= engine_release_edges + 1;
  end

  always @(posedge hclk) begin
    if (!hresetn)
      bus_release_edges <= 0;
    else if (bus_release_edges < 1000)
      bus_release_edges <= bus_release_edges + 1;
    if (!(hresetn && rst_n))
      cross_release_edges <= 0;
    else if (cross_release_edges < 1000)
      cross_release_edges <= cross_release_edges + 1;
  end

  // A minimum rst_n can fall and rise between two hclk edges, and the crossing synchronizers still see it
  always @(negedge rst_n or negedge hresetn)
    cross_release_edges = 0;

  // The bench samples before the edge, so these count edges already taken
  function automatic bit engine_in_reset();
    return !rst_n || engine_release_edges < 2;
  endfunction

  function automatic bit bus_in_reset();
    return !hresetn || bus_release_edges < 2;
  endfunction

  // Expected cross_rst_hclk, the slave's copy of the crossing reset. It rises on the 2nd hclk edge after
  // rst_n falls, at once with hresetn, and falls on the 4th edge after both pins are high. Its value after
  // an edge holds for the hclk cycle that the edge starts.
  int engine_fall_edges;
  bit cross_hclk;
  longint cross_rise_edge;
  longint cross_fall_edge;

  always @(negedge rst_n)
    engine_fall_edges = 0;

  always @(negedge hresetn)
    cross_hclk = 1;

  always @(posedge hclk) begin
    int released;
    released = (rst_n && hresetn) ? cross_release_edges + 1 : 0;
    if (engine_fall_edges < 1000)
      engine_fall_edges = engine_fall_edges + 1;
    if (engine_fall_edges == 2 && !cross_hclk) begin
      cross_hclk <= 1;
      cross_rise_edge = hclk_cycle;
    end else if (released >= 4 && cross_hclk) begin
      cross_hclk <= 0;
      cross_fall_edge = hclk_cycle;
    end
  end

  // Feature stream driver

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic [15:0] idle;
  } stream_item_t;

  stream_item_t feat_queue[$];
  bit feat_holding;
  int feat_idle_left;
  int feat_accepted;

  initial begin
    bit fired;
    feat_tvalid = 0;
    feat_tdata = '0;
    feat_tlast = 0;
    feat_holding = 0;
    feat_idle_left = 0;
    forever begin
      @(clk_sample);
      fired = feat_tvalid && feat_tready;
      @(posedge clk);
      #(DRIVE_DELAY);
      if (fired)
        feat_holding = 0;
      if (!feat_holding) begin
        feat_tvalid = 0;
        if (feat_idle_left > 0) begin
          feat_idle_left--;
        end else if (feat_queue.size() > 0) begin
          stream_item_t item;
          item = feat_queue.pop_front();
          if (item.idle > 0) begin
            feat_idle_left = int'(item.idle) - 1;
          end else begin
            feat_tdata = item.data;
            feat_tlast = item.last;
            feat_tvalid = 1;
            feat_holding = 1;
          end
        end
      end
    end
  end

  function automatic void push_beat(logic [63:0] data, logic last);
    stream_item_t item;
    item.data = data;
    item.last = last;
    item.idle = 0;
    feat_queue.push_back(item);
  endfunction

  function automatic void push_idle(int cycles);
    stream_item_t item;
    item.data = '0;
    item.last = 0;
    item.idle = 16'(cycles);
    if (cycles > 0)
      feat_queue.push_back(item);
  endfunction

  // Beats first .. first+count-1 of a hop; last_beat marks feat_tlast (-1: none)
  function automatic void push_hop_beats(hnr_hop hop, int first, int count, int last_beat, int gap_percent);
    for (int b = first; b < first + count; b++) begin
      if (gap_percent > 0 && random_range(0, 99) < gap_percent)
        push_idle(random_range(1, 3));
      push_beat(hop.beat(b % bands), b == last_beat);
    end
  endfunction

  function automatic void push_hop(hnr_hop hop, int gap_percent);
    push_hop_beats(hop, 0, hop_beats, hop_beats - 1, gap_percent);
  endfunction

  function automatic hnr_hop random_hop(int amplitude);
    hnr_hop hop;
    hop = new();
    for (int b = 0; b < bands; b++)
      for (int j = 0; j < features; j++)
        hop.feature[b][j] = shortint'(random_range(-amplitude, amplitude - 1));
    return hop;
  endfunction

  // Receiver model and scoreboard

  hnr_hop rx_hop;
  int rx_count;
  bit rx_dropping;
  int expected_drops;
  hnr_hop hop_queue[$];
  logic [32:0] expected_beats[$];
  int hops_received;
  int hops_checked;
  int gain_beats_checked;
  longint tlast_cycles[$];
  realtime tlast_times[$];
  int frames_since_reset;

  function automatic void reset_scoreboard();
    hop_queue.delete();
    expected_beats.delete();
    rx_hop = new();
    rx_count = 0;
    rx_dropping = 0;
    expected_drops = 0;
    frames_since_reset = 0;
  endfunction

  function automatic void receive_beat(logic [63:0] data, logic last);
    feat_accepted++;
    if (rx_dropping) begin
      if (last)
        rx_dropping = 0;
      return;
    end
    rx_hop.set_beat(rx_count, data);
    if (last) begin
      if (rx_count == hop_beats - 1) begin
        rx_hop.id = hops_received;
        hops_received++;
        hop_queue.push_back(rx_hop);
        rx_hop = new();
      end else begin
        expected_drops++;
      end
      rx_count = 0;
    end else if (rx_count == hop_beats - 1) begin
      expected_drops++;
      rx_dropping = 1;
      rx_count = 0;
    end else begin
      rx_count++;
    end
  endfunction

  function automatic void receive_gain(logic [31:0] data, logic last);
    logic [32:0] expected;
    if (expected_beats.size() == 0) begin
      hnr_hop hop;
      logic [15:0] gain[BANDS];
      if (hop_queue.size() == 0) begin
        fail($sformatf("gain beat %h with no complete hop outstanding", data));
        return;
      end
      hop = hop_queue.pop_front();
      model.run_frame(hop, gain);
      for (int i = 0; i < gain_beats; i++)
        expected_beats.push_back({i == gain_beats - 1, gain[2*i + 1], gain[2*i]});
    end
    expected = expected_beats.pop_front();
    if ({last, data} !== expected)
      fail($sformatf("gain beat %0d of frame %0d: got last=%b data=%h, model last=%b data=%h",
                     gain_beats - 1 - expected_beats.size(), hops_checked, last, data, expected[32], expected[31:0]));
    gain_beats_checked++;
    if (data[15:0] == 16'h0000 || data[15:0] == 16'hFFFF)
      saturated_gains++;
    if (data[31:16] == 16'h0000 || data[31:16] == 16'hFFFF)
      saturated_gains++;
    if (expected[32]) begin
      hops_checked++;
      frames_since_reset++;
      tlast_cycles.push_back(clk_cycle + 1);
      tlast_times.push_back($realtime);
    end
  endfunction

  // Gain ready pattern: 0 always high, 1 random, 2 held low
  int gain_ready_mode;
  int gain_ready_percent;

  initial begin
    gain_tready = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      case (gain_ready_mode)
        0: gain_tready = 1;
        1: gain_tready = random_range(0, 99) < gain_ready_percent;
        default: gain_tready = 0;
      endcase
    end
  end

  // Port monitor in the clk domain
  bit gain_pending;
  logic [32:0] gain_pending_beat;
  bit engine_reset_seen;
  int saturated_gains;

  initial begin
    gain_pending = 0;
    forever begin
      @(clk_sample);
      if (judge) begin
        if (engine_in_reset()) begin
          if (feat_tready !== 1'b0)
            fail("feat_tready high while the engine is in reset");
          if (gain_tvalid !== 1'b0)
            fail("gain_tvalid high while the engine is in reset");
          gain_pending = 0;
          engine_reset_seen = 1;
        end else begin
          if (engine_reset_seen && feat_tready !== 1'b1)
            fail("feat_tready not high in the first cycle after engine_rst");
          engine_reset_seen = 0;
          if (gain_pending && (gain_tvalid !== 1'b1 || {gain_tlast, gain_tdata} !== gain_pending_beat))
            fail("gain beat changed or withdrawn before it was taken");
          if (feat_tvalid && feat_tready === 1'b1)
            receive_beat(feat_tdata, feat_tlast);
          if (gain_tvalid === 1'b1 && gain_tready)
            receive_gain(gain_tdata, gain_tlast);
          gain_pending = gain_tvalid === 1'b1 && !gain_tready;
          gain_pending_beat = {gain_tlast, gain_tdata};
        end
      end
    end
  end

  // AHB-Lite master

  function automatic bit word_transfer(hnr_ahb_transfer t);
    return t.select && t.trans[1] && t.size == 3'd2 && t.address[1:0] == 2'b00;
  endfunction

  // ID and LOAD, which the slave serves itself
  function automatic bit slave_transfer(hnr_ahb_transfer t);
    return word_transfer(t) && (t.address == ADDR_ID || t.address == ADDR_LOAD);
  endfunction

  function automatic bit engine_register_transfer(hnr_ahb_transfer t);
    return word_transfer(t) && t.address < 17'h0_0020 && t.address != ADDR_ID && t.address != ADDR_LOAD;
  endfunction

  function automatic bit weight_write_transfer(hnr_ahb_transfer t);
    return word_transfer(t) && t.write && t.address >= ADDR_WINDOW && t.address < 17'h1_C000;
  endfunction

  // One data-phase cycle of a transfer for this slave, against the expected cross_rst_hclk of that cycle.
  // A transfer sampled in the bus reset is judged by the runs instead.
  function automatic void check_response_cycle(hnr_ahb_transfer t, bit ready, bit response, bit cross_now);
    string what;
    if (!t.select || !t.trans[1] || t.bus_reset_at_address)
      return;
    what = $sformatf("%s of %h in data cycle %0d (sampled on hclk edge %0d)", t.write ? "write" : "read", t.address,
                     t.wait_cycles + 1, t.address_edge);
    if (t.error_first_cycle) begin
      if (!(ready && response))
        fail($sformatf("%s: second cycle of ERROR has hreadyout %b hresp %b", what, ready, response));
    end else if ((engine_register_transfer(t) || weight_write_transfer(t)) && cross_now) begin
      if (ready || !response)
        fail($sformatf("%s: hreadyout %b hresp %b with cross_rst_hclk high, expected the first cycle of ERROR",
                       what, ready, response));
    end else if (engine_register_transfer(t) && response) begin
      fail($sformatf("%s: hreadyout %b hresp %b with cross_rst_hclk low", what, ready, response));
    end else if (slave_transfer(t) && response) begin
      fail($sformatf("%s: ERROR to a register of the slave", what));
    end else if (slave_transfer(t) && cross_now && !ready) begin
      fail($sformatf("%s: wait state with cross_rst_hclk high, expected OKAY at once", what));
    end
  endfunction

  // An engine transfer around one rst_n: OKAY if its data phase ended on or before the edge on which
  // cross_rst_hclk rose, otherwise ERROR from the cycle that this edge starts, or from its first cycle
  // if it was sampled later
  function automatic void check_reset_outcome(hnr_ahb_transfer t, longint rise_edge, longint fall_edge, string what);
    if (t.aborted || !t.done || t.bus_reset_at_address)
      return;
    if (!engine_register_transfer(t) && !weight_write_transfer(t))
      return;
    if (t.address_edge < rise_edge && engine_register_transfer(t)) begin
      if (!t.error && t.end_edge > rise_edge)
        fail($sformatf("%s: OKAY on hclk edge %0d, after cross_rst_hclk rose on %0d", what, t.end_edge, rise_edge));
      if (t.error && t.error_edge != rise_edge)
        fail($sformatf("%s: ERROR from the cycle of edge %0d, cross_rst_hclk rose on %0d", what, t.error_edge, rise_edge));
    end else if (t.address_edge >= rise_edge && t.address_edge < fall_edge) begin
      if (!t.error || t.error_edge != t.address_edge)
        fail($sformatf("%s: sampled on edge %0d with cross_rst_hclk high (edges %0d to %0d): %s, first ERROR cycle %0d",
                       what, t.address_edge, rise_edge, fall_edge, t.error ? "ERROR" : "OKAY", t.error_edge));
    end else if (engine_register_transfer(t) && t.error) begin
      fail($sformatf("%s: ERROR although sampled on edge %0d, after cross_rst_hclk fell on %0d", what, t.address_edge, fall_edge));
    end
  endfunction

  hnr_ahb_transfer ahb_queue[$];
  hnr_ahb_transfer ahb_address_phase;
  hnr_ahb_transfer ahb_data_phase;
  bit ahb_abort_in_reset;
  logic other_active;
  logic other_ready;
  int ahb_okay_waits_max;
  bit ahb_trace;

  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  function automatic void ahb_drive_address(hnr_ahb_transfer t);
    if (t == null) begin
      ahb_hsel = 0;
      ahb_htrans = TRANS_IDLE;
      ahb_haddr = '0;
      ahb_hwrite = 0;
      ahb_hsize = 3'd2;
    end else begin
      ahb_hsel = t.select;
      ahb_htrans = t.trans;
      ahb_haddr = t.address;
      ahb_hwrite = t.write;
      ahb_hsize = t.size;
    end
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 0;
  endfunction

  function automatic void ahb_abort(hnr_ahb_transfer t);
    if (t != null) begin
      t.aborted = 1;
      t.done = 1;
      t.end_time = $realtime;
    end
  endfunction

  initial begin
    bit ready;
    bit response;
    bit in_reset;
    bit bus_reset;
    bit cross_now;
    bit pins_low;
    logic [31:0] read_data;
    ahb_address_phase = null;
    ahb_data_phase = null;
    ahb_abort_in_reset = 1;
    other_active = 0;
    other_ready = 1;
    ahb_hwdata = '0;
    ahb_drive_address(null);
    forever begin
      @(hclk_sample);
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      in_reset = !hresetn;
      bus_reset = bus_in_reset();
      cross_now = cross_hclk;
      pins_low = !(rst_n && hresetn);
      @(posedge hclk);
      #(DRIVE_DELAY);
      if (in_reset && ahb_abort_in_reset) begin
        ahb_abort(ahb_data_phase);
        ahb_abort(ahb_address_phase);
        while (ahb_queue.size() > 0)
          ahb_abort(ahb_queue.pop_front());
        ahb_data_phase = null;
        ahb_address_phase = null;
        other_active = 0;
        ahb_drive_address(null);
        continue;
      end

      if (ahb_data_phase != null) begin
        if (judge && ahb_data_phase.write && ahb_data_phase.select && ahb_data_phase.trans[1] && read_data !== 32'd0)
          fail($sformatf("ahb_hrdata %h in the data phase of a write to %h", read_data, ahb_data_phase.address));
        if (judge)
          check_response_cycle(ahb_data_phase, ready, response, cross_now);
        if (!ready && response && !ahb_data_phase.error_first_cycle)
          ahb_data_phase.error_edge = hclk_cycle - 1;
        if (ready) begin
          ahb_data_phase.done = 1;
          ahb_data_phase.end_time = $realtime;
          ahb_data_phase.end_edge = hclk_cycle;
          ahb_data_phase.read_data = read_data;
          if (ahb_data_phase.select && ahb_data_phase.trans[1]) begin
            ahb_data_phase.error = response;
            if (judge && response && !ahb_data_phase.error_first_cycle)
              fail($sformatf("ERROR response to %h without its first cycle", ahb_data_phase.address));
          end else if (judge && response) begin
            fail($sformatf("response %b to a transfer not for this slave or IDLE/BUSY (address %h)", response, ahb_data_phase.address));
          end
          if (ahb_trace)
            $display("NOTE ahb %0.1f %s %h data %h %s after %0d waits", $realtime, ahb_data_phase.write ? "write" : "read",
                     ahb_data_phase.address, ahb_data_phase.write ? ahb_data_phase.data : read_data,
                     response ? "ERROR" : "OKAY", ahb_data_phase.wait_cycles);
          if (!ahb_data_phase.error && ahb_data_phase.wait_cycles > ahb_okay_waits_max)
            ahb_okay_waits_max = ahb_data_phase.wait_cycles;
        end else begin
          ahb_data_phase.wait_cycles++;
          ahb_data_phase.error_first_cycle = response;
          if (!ahb_data_phase.select)
            other_ready = ahb_data_phase.wait_cycles >= ahb_data_phase.other_waits;
        end
      end

      if (ready) begin
        ahb_data_phase = ahb_address_phase;
        ahb_address_phase = null;
        other_active = 0;
        if (ahb_data_phase != null) begin
          ahb_data_phase.address_edge = hclk_cycle;
          ahb_data_phase.bus_reset_at_address = bus_reset;
          ahb_data_phase.cross_reset_at_address = cross_hclk;
          ahb_data_phase.pins_low_at_address = pins_low;
          if (ahb_data_phase.write)
            ahb_hwdata = ahb_data_phase.data;
          else
            ahb_hwdata = 32'($urandom);
          if (!ahb_data_phase.select) begin
            other_active = 1;
            other_ready = ahb_data_phase.other_waits == 0;
          end
        end
        if (ahb_queue.size() > 0)
          ahb_address_phase = ahb_queue.pop_front();
        ahb_drive_address(ahb_address_phase);
      end
    end
  end

  always @(negedge hresetn)
    if (ahb_abort_in_reset)
      ahb_drive_address(null);

  function automatic hnr_ahb_transfer ahb_push(bit write, logic [16:0] address, logic [31:0] data);
    hnr_ahb_transfer t;
    t = new(write, address, data);
    ahb_queue.push_back(t);
    return t;
  endfunction

  task automatic ahb_wait(hnr_ahb_transfer t, int limit = 20000);
    longint start;
    start = hclk_cycle;
    while (!t.done) begin
      @(posedge hclk);
      if (hclk_cycle - start > limit) begin
        fail($sformatf("AHB transfer to %h never ended", t.address));
        t.done = 1;
        t.aborted = 1;
      end
    end
  endtask

  task automatic ahb_write(logic [16:0] address, logic [31:0] data, output bit error);
    hnr_ahb_transfer t;
    t = ahb_push(1, address, data);
    ahb_wait(t);
    error = t.error || t.aborted;
  endtask

  task automatic ahb_read(logic [16:0] address, output logic [31:0] data, output bit error);
    hnr_ahb_transfer t;
    t = ahb_push(0, address, 0);
    ahb_wait(t);
    data = t.read_data;
    error = t.error || t.aborted;
  endtask

  task automatic write_expect(logic [16:0] address, logic [31:0] data, bit expect_error, string what);
    bit error;
    ahb_write(address, data, error);
    if (error != expect_error)
      fail($sformatf("%s: write %h to %h got %s", what, data, address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_expect(logic [16:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    bit error;
    logic [31:0] data;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h got ERROR", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
  endtask

  task automatic read_register(logic [16:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic read_error_expect(logic [16:0] address, string what);
    bit error;
    logic [31:0] data;
    ahb_read(address, data, error);
    if (!error)
      fail($sformatf("%s: read of %h got OKAY", what, address));
  endtask

  // Register and weight helpers

  logic [31:0] lower_hold;

  // Applies a completed weight-window write to the model as the engine applies it
  function automatic void note_weight_write(hnr_ahb_transfer t);
    int offset;
    if (t.error || t.aborted || !t.write || t.address < ADDR_WINDOW)
      return;
    offset = int'(t.address) - int'(ADDR_WINDOW);
    if (offset >= WINDOW_WORDS * 4)
      return;
    if (offset[2] == 0) begin
      lower_hold = t.data;
    end else begin
      model.write_window_word(offset - 4, lower_hold);
      model.write_window_word(offset, t.data);
    end
  endfunction

  task automatic set_feature_shift(int value);
    write_expect(ADDR_FEAT_SHIFT, 32'(value), 0, "FEAT_SHIFT");
    model.feature_shift = value;
  endtask

  task automatic set_control(bit enable, bit one_group);
    write_expect(ADDR_CTRL, {30'd0, one_group, enable}, 0, "CTRL");
  endtask

  task automatic request_grant();
    write_expect(ADDR_LOAD, 32'd1, 0, "LOAD.REQ set");
    wait_trusted_grant();
  endtask

  task automatic wait_trusted_grant();
    logic [31:0] load;
    longint start;
    start = hclk_cycle;
    load = 0;
    while (!load[1]) begin
      read_register(ADDR_LOAD, load);
      if (hclk_cycle - start > 10000) begin
        fail("load grant never came");
        return;
      end
    end
  endtask

  task automatic release_grant();
    write_expect(ADDR_LOAD, 32'd0, 0, "LOAD.REQ clear");
  endtask

  // Writes the model's whole weight image through the window, one write per hclk
  task automatic write_weight_image();
    hnr_ahb_transfer t;
    hnr_ahb_transfer transfers[$];
    int waits;
    int failed;
    for (int w = 0; w < window_words; w++) begin
      t = ahb_push(1, ADDR_WINDOW + 17'(4 * w), model.window_word(4 * w));
      transfers.push_back(t);
    end
    ahb_wait(t);
    waits = 0;
    failed = 0;
    foreach (transfers[i]) begin
      note_weight_write(transfers[i]);
      waits += transfers[i].wait_cycles;
      if (transfers[i].error || transfers[i].aborted)
        failed++;
    end
    if (failed > 0)
      fail($sformatf("%0d of %0d weight writes failed under the grant", failed, window_words));
    if (waits > 0)
      fail($sformatf("weight writes took %0d wait states at one write per hclk", waits));
  endtask

  task automatic load_weights();
    request_grant();
    write_weight_image();
    release_grant();
  endtask

  // Sparse random INT4 weights keep most sums inside the sigmoid and tanh ramps
  function automatic void random_weights(int density_percent);
    for (int s = 0; s < sets; s++)
      for (int row = 0; row < rows; row++)
        for (int i = 0; i < inputs; i++)
          model.weight[s][row][i] = (random_range(0, 99) < density_percent) ? byte'(random_range(-8, 7)) : 0;
  endfunction

  // Resets

  task automatic check_reset_ports(string what);
    #0.005;
    if (feat_tready !== 1'b0)
      fail($sformatf("%s: feat_tready not low at once", what));
    if (gain_tvalid !== 1'b0)
      fail($sformatf("%s: gain_tvalid not low at once", what));
  endtask

  // A reset pin never moves within a few picoseconds of a clock edge or of the bench's sample point
  task automatic avoid_edges();
    for (int i = 0; i < 4; i++) begin
      real clk_phase_now;
      real hclk_phase_now;
      clk_phase_now = $realtime - clk_rise_time;
      hclk_phase_now = $realtime - hclk_rise_time;
      if (clk_phase_now < 0.004 || clk_phase_now > clk_period - 0.006 || hclk_phase_now < 0.004 || hclk_phase_now > hclk_period - 0.006)
        #0.011;
    end
  endtask

  // Asserts rst_n now and releases it after the given time
  task automatic pulse_engine_reset(real length);
    avoid_edges();
    rst_n = 0;
    reset_scoreboard();
    model.clear_state();
    model.feature_shift = 0;
    if (judge)
      check_reset_ports("rst_n");
    #(length - (judge ? 0.005 : 0.0));
    avoid_edges();
    rst_n = 1;
  endtask

  task automatic pulse_bus_reset(real length);
    avoid_edges();
    hresetn = 0;
    #(length);
    avoid_edges();
    hresetn = 1;
  endtask

  // Moves to a random point of the clk cycle, away from both clocks' edges
  task automatic clk_phase();
    @(posedge clk);
    #(0.05 + 0.001 * random_range(0, int'(clk_period * 1000.0) - 150));
  endtask

  task automatic hclk_phase();
    @(posedge hclk);
    #(0.3 + 0.001 * random_range(0, 4000));
  endtask

  // Both resets from the random start state. The pins start high and fall after a moment,
  // so that the asynchronous reset sees an edge whatever the simulator's start values.
  task automatic start_up();
    #0.01;
    if (scramble) begin
      rst_n = 0;
      hresetn = 0;
      #(3 * hclk_period);
      rst_n = 1;
      hresetn = 1;
      scramble_state();
    end
    avoid_edges();
    rst_n = 0;
    hresetn = 0;
    judge = 0;
    reset_scoreboard();
    model.clear_state();
    model.feature_shift = 0;
    repeat (3) @(posedge hclk);
    #0.37;
    avoid_edges();
    rst_n = 1;
    hresetn = 1;
    repeat (3) @(posedge clk);
    judge = 1;
    repeat (4) @(posedge hclk);
    read_column_count();
    wait_clear_done();
  endtask

  // The netlists keep no parameter, so the column count comes from the ID register. The frame limit
  // and every drain time-out follow from it.
  task automatic read_column_count();
    logic [31:0] id;
    bit error;
    int stated;
    ahb_read(ADDR_ID, id, error);
    if (error || $isunknown(id) || id[31:16] !== ID_BASE[31:16] || !(int'(id[15:0]) inside {3, 4, 6, 8, 12})) begin
      if (error)
        fail("ID read got ERROR");
      else
        fail($sformatf("ID read %h, expected %h plus a legal column count", id, ID_BASE));
      finish_run();
      return;
    end
    columns = int'(id[15:0]);
    id_value = ID_BASE + 32'(columns);
    frame_limit = FRAME_BUDGET / columns;
    if ($value$plusargs("columns=%d", stated) && columns != stated)
      fail($sformatf("ID reports %0d columns, the run states %0d", columns, stated));
    $display("NOTE ID %h, %0d columns, frame limit %0d cycles", id, columns, frame_limit);
  endtask

  // Random traffic on every port after a first reset, so that the reset under test starts from an
  // arbitrary reachable state
  bit scramble;

  task automatic scramble_state();
    hnr_ahb_transfer t;
    int cycles;
    logic [16:0] address;
    cycles = random_range(300, 3000);
    gain_ready_mode = 1;
    for (int i = 0; i < cycles / 6; i++) begin
      address = (random_range(0, 1) == 0) ? 17'(4 * random_range(0, 9)) : ADDR_WINDOW + 17'(4 * random_range(0, 12287));
      t = ahb_push(random_range(0, 1) == 1, address ^ 17'(random_range(0, 9) == 0), $urandom);
      t.trans = 2'(random_range(0, 3));
      t.size = (random_range(0, 7) == 0) ? 3'd1 : 3'd2;
    end
    for (int i = 0; i < cycles / 2; i++)
      push_beat({$urandom, $urandom}, random_range(0, 20) == 0);
    wait_cycles(cycles);
    feat_queue.delete();
    @(posedge clk);
    #(DRIVE_DELAY);
    feat_holding = 0;
    feat_tvalid = 0;
    gain_ready_mode = 0;
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    status = 32'h2;
    while (status[1]) begin
      read_register(ADDR_STATUS, status);
      if (clk_cycle - start > 5000) begin
        fail("STATUS.CLEARING never fell");
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every hop sent has been answered with all of its gains
  task automatic wait_drained(longint limit, string what);
    longint start;
    start = clk_cycle;
    while (feat_queue.size() > 0 || feat_holding || hop_queue.size() > 0 || expected_beats.size() > 0) begin
      @(posedge clk);
      if (clk_cycle - start > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d beats to send, %0d hops without gains, %0d beats owed)",
                       what, limit, feat_queue.size(), hop_queue.size(), expected_beats.size()));
        return;
      end
    end
  endtask

  // Steady frame period: the last spacing of gain_tlast that equals the one before it
  function automatic longint steady_period(string what);
    int n;
    n = tlast_cycles.size();
    $write("NOTE %s gain_tlast spacings:", what);
    for (int i = 1; i < n; i++)
      $write(" %0d", tlast_cycles[i] - tlast_cycles[i - 1]);
    $write("\n");
    for (int i = n - 1; i >= 2; i--)
      if (tlast_cycles[i] - tlast_cycles[i - 1] == tlast_cycles[i - 1] - tlast_cycles[i - 2])
        return tlast_cycles[i] - tlast_cycles[i - 1];
    fail($sformatf("%s: frame period never steady", what));
    return 0;
  endfunction

  task automatic wait_status(logic [31:0] expected, logic [31:0] mask, int limit, string what);
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    read_register(ADDR_STATUS, status);
    while ((status & mask) !== expected) begin
      if (clk_cycle - start > limit) begin
        fail($sformatf("%s: STATUS %h, expected %h", what, status, expected));
        return;
      end
      read_register(ADDR_STATUS, status);
    end
  endtask

  task automatic check_counters(int frames, int drops, string what);
    read_expect(ADDR_FRAMES, 32'(frames), 32'hFFFF_FFFF, {what, " FRAMES"});
    read_expect(ADDR_HOP_DROPS, 32'(drops), 32'h0000_FFFF, {what, " HOP_DROPS"});
  endtask

  task automatic check_idle_status(string what);
    read_expect(ADDR_STATUS, 32'h0, 32'h0000_0073, {what, " STATUS"});
  endtask

  // Runs

  task automatic wait_gains_flowing();
    longint start;
    start = clk_cycle;
    while (expected_beats.size() == 0 && clk_cycle - start < 3 * frame_limit)
      @(posedge clk);
  endtask

  // Hops spread over about a frame each, so that a hop is always half sent
  task automatic slow_hops(int count, int amplitude);
    hnr_hop hop;
    for (int h = 0; h < count; h++) begin
      hop = random_hop(amplitude);
      for (int b = 0; b < hop_beats; b++) begin
        push_idle(random_range(150, 250));
        push_beat(hop.beat(b), b == hop_beats - 1);
      end
    end
  endtask

  task automatic stream_hops(int count, int amplitude, int gap_percent);
    for (int h = 0; h < count; h++)
      push_hop(random_hop(amplitude), gap_percent);
  endtask

  task automatic configure(int shift, bit one_group);
    set_feature_shift(shift);
    set_control(1, one_group);
  endtask

  task automatic run_workload();
    int shift;
    longint period;
    logic [31:0] frame_cycles;
    start_up();
    random_weights(12);
    load_weights();
    shift = random_range(3, 6);
    configure(shift, 0);
    gain_ready_mode = 0;
    stream_hops(7, 1 << (shift + 7), 0);
    wait_drained(8 * frame_limit, "workload");
    period = steady_period("workload");
    $display("FIGURE frame_cycles %0d", period);
    $display("FIGURE columns %0d", columns);
    if (period > frame_limit)
      fail($sformatf("frame period %0d cycles over %0d", period, frame_limit));
    read_register(ADDR_FRAME_CYCLES, frame_cycles);
    $display("NOTE FRAME_CYCLES register %0d", frame_cycles);
    if (frame_cycles == 0 || frame_cycles > frame_limit)
      fail($sformatf("FRAME_CYCLES %0d out of range", frame_cycles));

    // FRAME_CYCLES reads 255 S + 29 with S = 384 / columns, which ties the ID's column count to the schedule
    if (frame_cycles !== 32'(255 * (384 / columns) + 29))
      fail($sformatf("FRAME_CYCLES %0d, expected %0d at %0d columns", frame_cycles, 255 * (384 / columns) + 29, columns));
    check_counters(7, 0, "workload");
    check_idle_status("workload");
  endtask

  task automatic run_loop();
    int shift;
    longint normal_period;
    longint one_group_period;
    longint difference;
    int stated;
    start_up();
    random_weights(12);
    load_weights();
    shift = random_range(3, 6);
    configure(shift, 0);
    gain_ready_mode = 0;
    stream_hops(5, 1 << (shift + 7), 0);
    wait_drained(6 * frame_limit, "normal mode");
    normal_period = steady_period("normal mode");

    set_control(0, 0);
    read_expect(ADDR_STATUS, 0, 32'h1, "STATUS.BUSY before ONE_GROUP");
    set_control(1, 1);
    tlast_cycles.delete();
    stream_hops(5, 1 << (shift + 7), 0);
    wait_drained(8 * frame_limit, "ONE_GROUP mode");
    one_group_period = steady_period("ONE_GROUP mode");
    $display("NOTE frame periods: normal %0d, ONE_GROUP %0d", normal_period, one_group_period);

    difference = one_group_period - normal_period;
    if (difference <= 0 || difference % FRAME_STEPS_PER_R != 0) begin
      fail($sformatf("period difference %0d is not a positive multiple of %0d", difference, FRAME_STEPS_PER_R));
    end else begin
      $display("FIGURE recurrence_cycles %0d", difference / FRAME_STEPS_PER_R);
      if ($value$plusargs("recurrence=%d", stated) && difference / FRAME_STEPS_PER_R != stated)
        fail($sformatf("measured round trip %0d differs from the stage table's %0d", difference / FRAME_STEPS_PER_R, stated));
      if (difference / FRAME_STEPS_PER_R > RECURRENCE_LIMIT)
        fail($sformatf("recurrence round trip %0d over %0d", difference / FRAME_STEPS_PER_R, RECURRENCE_LIMIT));
    end
    check_counters(10, 0, "loop");
  endtask

  // Every pass saturates: z sums far below and n sums far above the ramps for positive inputs
  task automatic run_saturation();
    hnr_hop hop;
    start_up();
    for (int s = 0; s < sets; s++)
      for (int u = 0; u < units; u++)
        for (int i = 0; i < inputs; i++) begin
          model.weight[s][u][i] = (i < units) ? -8 : byte'(random_range(-8, 7));
          model.weight[s][units + u][i] = byte'(random_range(-8, 7));
          model.weight[s][2 * units + u][i] = (i < units) ? 7 : 0;
        end
    load_weights();
    configure(0, 0);
    gain_ready_mode = 0;

    for (int f = 0; f < 3; f++) begin
      hop = random_hop(100);
      for (int b = 0; b < bands; b++)
        for (int j = 0; j < features; j++)
          hop.feature[b][j] = (f == 2) ? -shortint'(random_range(20, 30000)) : shortint'(random_range(20, 30000));
      push_hop(hop, 0);
      wait_drained(2 * frame_limit, "saturation");
      for (int b = 0; b < bands; b++) begin
        if (f < 2 && model.pass_state[3][b][0] != 32767)
          fail($sformatf("model: B2-T h0 of band %0d is %0d, not +1", b, model.pass_state[3][b][0]));
      end
    end
    check_counters(3, 0, "saturation");
  endtask

  // Gain 0xFFFF is checked directly as well as against the model
  always @(clk_sample) begin
    if (judge && test_name == "saturation" && hops_checked < 2 && gain_tvalid === 1'b1 && gain_tready && !engine_in_reset())
      if (gain_tdata !== 32'hFFFF_FFFF)
        fail($sformatf("saturated gain beat %h, expected FFFFFFFF", gain_tdata));
  end

  // Rewrites the weights of one set with new random values under a held grant
  task automatic rewrite_weight_set(int set, int density_percent);
    hnr_ahb_transfer t;
    hnr_ahb_transfer transfers[$];
    int first;
    int failed;
    int words;
    for (int row = 0; row < rows; row++)
      for (int i = 0; i < inputs; i++)
        model.weight[set][row][i] = (random_range(0, 99) < density_percent) ? byte'(random_range(-8, 7)) : 0;
    first = set * SET_BYTES / 4;
    words = SET_BYTES / 4;
    for (int w = first; w < first + words; w++) begin
      t = ahb_push(1, ADDR_WINDOW + 17'(4 * w), model.window_word(4 * w));
      transfers.push_back(t);
    end
    ahb_wait(t);
    failed = 0;
    foreach (transfers[i]) begin
      note_weight_write(transfers[i]);
      if (transfers[i].error || transfers[i].aborted)
        failed++;
    end
    if (failed > 0)
      fail($sformatf("%0d weight writes of set %0d failed under the grant", failed, set));
  endtask

  task automatic wait_accepted(int count, longint limit, string what);
    longint start;
    start = clk_cycle;
    while (feat_accepted < count) begin
      @(posedge clk);
      if (clk_cycle - start > limit) begin
        fail($sformatf("%s: feature beats not taken (%0d of %0d)", what, feat_accepted, count));
        return;
      end
    end
  endtask

  task automatic run_streams();
    int shift;
    int amplitude;
    int frames;
    int accepted_before;
    logic [31:0] status;
    hnr_hop hop;
    start_up();
    random_weights(12);
    load_weights();
    shift = random_range(2, 6);
    amplitude = 1 << (shift + 7);
    configure(shift, 0);
    frames = 0;

    // Random back-pressure across frame ends
    gain_ready_mode = 1;
    gain_ready_percent = 30;
    stream_hops(3, amplitude, 10);
    frames += 3;
    wait_drained(6 * frame_limit, "random gain_tready");

    // gain_tready low for longer than a hop, the gain FIFO full and the engine held
    gain_ready_mode = 2;
    stream_hops(3, amplitude, 0);
    frames += 3;
    wait_cycles(2 * frame_limit);
    if (gain_tvalid !== 1'b1)
      fail("gain_tvalid low with gains held back");
    gain_ready_mode = 1;
    gain_ready_percent = 90;
    wait_drained(6 * frame_limit, "gain_tready held low");
    gain_ready_mode = 0;

    // A hop after the engine has gone idle
    wait_cycles(3000);
    stream_hops(1, amplitude, 30);
    frames += 1;
    wait_drained(2 * frame_limit, "hop while idle");

    // Misplaced feat_tlast: early, on the first beat, missing (twice)
    hop = random_hop(amplitude);
    push_hop_beats(hop, 0, 20, 19, 0);
    stream_hops(1, amplitude, 0);
    hop = random_hop(amplitude);
    push_hop_beats(hop, 0, 64, -1, 0);
    push_hop_beats(hop, 0, 5, 4, 0);
    stream_hops(1, amplitude, 0);
    hop = random_hop(amplitude);
    push_hop_beats(hop, 0, 1, 0, 0);
    stream_hops(1, amplitude, 0);
    hop = random_hop(amplitude);
    push_hop_beats(hop, 0, 64, -1, 0);
    stream_hops(2, amplitude, 0);
    frames += 4;
    wait_drained(6 * frame_limit, "misplaced feat_tlast");
    if (expected_drops != 4)
      fail($sformatf("bench receiver counted %0d dropped hops, expected 4", expected_drops));
    check_counters(frames, expected_drops, "after misplaced feat_tlast");

    // Feature buffer full: two contexts built and four hops waiting, the seventh is held off
    set_control(0, 0);
    accepted_before = feat_accepted;
    stream_hops(8, amplitude, 0);
    wait_cycles(1500);
    if (feat_accepted != accepted_before + 6 * hop_beats)
      fail($sformatf("feature buffer took %0d beats with four hops waiting", feat_accepted - accepted_before));
    if (feat_tready !== 1'b0)
      fail("feat_tready high with four hops waiting");
    read_expect(ADDR_STATUS, 32'h40, 32'h0000_0077, "four hops waiting");
    set_control(1, 0);
    frames += 8;
    wait_drained(10 * frame_limit, "feature buffer full");

    // Hops arrive under a load grant; the grant ends while the next hop streams in
    request_grant();
    rewrite_weight_set(random_range(0, 3), 12);
    rewrite_weight_set(random_range(12, 15), 12);
    accepted_before = feat_accepted;
    stream_hops(3, amplitude, 0);
    wait_accepted(accepted_before + 3 * hop_beats, 2000, "hops under grant");
    wait_cycles(500);
    if (hops_checked != frames || expected_beats.size() != 0)
      fail("gains came out while the load grant was held");
    wait_status(32'h14, 32'h77, 4000, "two contexts built and one hop waiting under the grant");
    stream_hops(1, amplitude, 0);
    wait_accepted(accepted_before + 3 * hop_beats + 20, 2000, "hop during release");
    release_grant();
    stream_hops(4, amplitude, 0);
    frames += 8;
    wait_drained(10 * frame_limit, "hops after the grant");
    check_counters(frames, expected_drops, "streams");
    check_idle_status("streams");
  endtask

  // Writes pairs of weight words of one set and notes which ones the engine takes
  task automatic weight_pair_burst(int set, int pairs, output int okay, output realtime first_okay);
    hnr_ahb_transfer t;
    hnr_ahb_transfer transfers[$];
    int first;
    okay = 0;
    first_okay = 0;
    first = set * SET_BYTES / 4 + 2 * random_range(0, SET_BYTES / 8 - pairs);
    for (int w = first; w < first + 2 * pairs; w++) begin
      t = ahb_push(1, ADDR_WINDOW + 17'(4 * w), 32'($urandom));
      transfers.push_back(t);
    end
    ahb_wait(t);
    foreach (transfers[i]) begin
      note_weight_write(transfers[i]);
      if (!transfers[i].error && !transfers[i].aborted && transfers[i].address[2]) begin
        if (okay == 0)
          first_okay = transfers[i].end_time;
        okay++;
      end
    end
  endtask

  task automatic wait_hop_taken(int count, string what);
    longint start;
    start = clk_cycle;
    while (hops_received < count) begin
      @(posedge clk);
      if (clk_cycle - start > 5000) begin
        fail($sformatf("%s: hop not received", what));
        return;
      end
    end
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int shift;
    int amplitude;
    int frames;
    int okay;
    int target;
    realtime first_okay;
    realtime release_time;
    longint release_edge;
    hnr_ahb_transfer t;
    hnr_ahb_transfer u;
    hnr_ahb_transfer checks[$];
    logic [16:0] bad_address[$];
    start_up();

    // Reset values
    read_expect(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID");
    read_expect(ADDR_CTRL, 0, 32'h3, "CTRL reset");
    read_expect(ADDR_FEAT_SHIFT, 0, 32'hF, "FEAT_SHIFT reset");
    read_expect(ADDR_LOAD, 0, 32'h3, "LOAD reset");
    read_expect(ADDR_STATUS, 0, 32'h77, "STATUS reset");
    read_expect(ADDR_FRAMES, 0, 32'hFFFF_FFFF, "FRAMES reset");
    read_expect(ADDR_FRAME_CYCLES, 0, 32'hFFFF_FFFF, "FRAME_CYCLES reset");
    read_expect(ADDR_HOP_DROPS, 0, 32'hFFFF, "HOP_DROPS reset");

    // Read and write, each write followed at once by a read of the same register
    for (int i = 0; i < 12; i++) begin
      value = $urandom;
      t = ahb_push(1, (i % 2 == 0) ? ADDR_CTRL : ADDR_FEAT_SHIFT, value);
      u = ahb_push(0, t.address, 0);
      ahb_wait(u);
      if (t.error || u.error)
        fail($sformatf("register %h write or read got ERROR", t.address));
      else if (u.read_data !== (value & ((i % 2 == 0) ? 32'h3 : 32'hF)))
        fail($sformatf("read after write of %h: wrote %h, read %h", t.address, value, u.read_data));
    end
    t = ahb_push(1, ADDR_CTRL, 32'h2);
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'h9);
    t = ahb_push(1, ADDR_CTRL, 32'h0);
    u = ahb_push(0, ADDR_CTRL, 0);
    t = ahb_push(0, ADDR_FEAT_SHIFT, 0);
    ahb_wait(t);
    if (u.read_data[1:0] !== 2'b00 || t.read_data[3:0] !== 4'h9)
      fail($sformatf("chained writes then reads returned CTRL %h FEAT_SHIFT %h", u.read_data, t.read_data));
    t = ahb_push(1, ADDR_LOAD, 32'h1);
    u = ahb_push(0, ADDR_LOAD, 0);
    ahb_wait(u);
    if (u.read_data[0] !== 1'b1)
      fail($sformatf("LOAD read after write returned %h", u.read_data));
    t = ahb_push(1, ADDR_LOAD, 32'h0);
    u = ahb_push(0, ADDR_LOAD, 0);
    ahb_wait(u);
    if (u.read_data[1:0] !== 2'b00)
      fail($sformatf("LOAD after release returned %h", u.read_data));

    t = ahb_push(0, ADDR_ID, 0);
    u = ahb_push(0, ADDR_LOAD, 0);
    ahb_wait(u);
    if (t.wait_cycles != 0 || u.wait_cycles != 0)
      fail($sformatf("reads of ID and LOAD took %0d and %0d wait states", t.wait_cycles, u.wait_cycles));

    // Writes to read-only registers are ignored
    write_expect(ADDR_ID, $urandom, 0, "write to ID");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 0, "write to STATUS");
    write_expect(ADDR_FRAMES, $urandom, 0, "write to FRAMES");
    write_expect(ADDR_FRAME_CYCLES, $urandom, 0, "write to FRAME_CYCLES");
    write_expect(ADDR_HOP_DROPS, $urandom, 0, "write to HOP_DROPS");
    read_expect(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID after write");
    read_expect(ADDR_STATUS, 0, 32'h77, "STATUS after write");
    read_expect(ADDR_FRAMES, 0, 32'hFFFF_FFFF, "FRAMES after write");
    read_expect(ADDR_FRAME_CYCLES, 0, 32'hFFFF_FFFF, "FRAME_CYCLES after write");
    read_expect(ADDR_HOP_DROPS, 0, 32'hFFFF, "HOP_DROPS after write");

    // Bad size, misaligned, unmapped and weight-window reads, back to back
    write_expect(ADDR_FEAT_SHIFT, 32'h5, 0, "FEAT_SHIFT");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      t = ahb_push(1, ADDR_FEAT_SHIFT, 32'hA);
      t.size = 3'(size);
      checks.push_back(t);
      t = ahb_push(0, ADDR_ID, 0);
      t.size = 3'(size);
      checks.push_back(t);
    end
    bad_address = '{17'h0_0001, 17'h0_0006, 17'h0_000B, 17'h0_0020, 17'h0_0024, 17'h0_0100, 17'h0_8000,
                    17'h0_FFFC, 17'h1_C000, 17'h1_FFFC, 17'h1_0002};
    foreach (bad_address[i]) begin
      t = ahb_push(1, bad_address[i], 32'hA);
      checks.push_back(t);
      t = ahb_push(0, bad_address[i], 0);
      checks.push_back(t);
    end
    t = ahb_push(0, ADDR_WINDOW, 0);
    checks.push_back(t);
    t = ahb_push(0, 17'h1_BFFC, 0);
    checks.push_back(t);
    t = ahb_push(1, ADDR_WINDOW, 32'h1234_5678);
    checks.push_back(t);
    t = ahb_push(1, ADDR_WINDOW + 4, 32'h1234_5678);
    checks.push_back(t);
    ahb_wait(t);
    foreach (checks[i])
      if (!checks[i].error)
        fail($sformatf("%s at %h size %0d got OKAY", checks[i].write ? "write" : "read", checks[i].address, checks[i].size));
    checks.delete();
    read_expect(ADDR_FEAT_SHIFT, 32'h5, 32'hF, "FEAT_SHIFT after refused writes");

    // IDLE and BUSY get a zero-wait OKAY and do nothing; another slave's transfer is ignored
    for (int i = 0; i < 6; i++) begin
      t = ahb_push(1, (i < 3) ? ADDR_FEAT_SHIFT : 17'h0_0021, 32'hC);
      t.trans = (i % 2 == 0) ? TRANS_IDLE : TRANS_BUSY;
      checks.push_back(t);
    end
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'hD);
    t.select = 0;
    t.other_waits = 2;
    checks.push_back(t);
    t = ahb_push(1, ADDR_CTRL, 32'h0);
    t.select = 0;
    checks.push_back(t);
    u = ahb_push(0, ADDR_FEAT_SHIFT, 0);
    ahb_wait(u);
    foreach (checks[i])
      if (checks[i].error || (checks[i].select && checks[i].wait_cycles != 0))
        fail($sformatf("IDLE/BUSY or unselected transfer at %h: error %b, %0d waits", checks[i].address,
                       checks[i].error, checks[i].wait_cycles));
    checks.delete();
    if (u.read_data[3:0] !== 4'h5)
      fail($sformatf("FEAT_SHIFT changed by IDLE, BUSY or unselected writes: %h", u.read_data));

    // Engine transfers around a long rst_n. The pin falls in the data phase of the first of four
    // back-to-back writes, so the first two end on or before the 2nd hclk edge and are taken.
    @(posedge hclk);
    #0.2;
    for (int i = 0; i < 4; i++) begin
      t = ahb_push(1, (i % 2 == 0) ? ADDR_FEAT_SHIFT : ADDR_CTRL, 32'(i % 2 == 0 ? 6 + i : 0));
      checks.push_back(t);
    end
    t = ahb_push(0, ADDR_FRAMES, 0);
    checks.push_back(t);
    @(posedge hclk);
    #(hclk_period + 0.05 + 0.001 * random_range(0, 4900));
    avoid_edges();
    rst_n = 0;
    reset_scoreboard();
    model.clear_state();
    model.feature_shift = 0;
    ahb_wait(t);
    foreach (checks[i]) begin
      check_reset_outcome(checks[i], cross_rise_edge, 64'h7FFF_FFFF_FFFF_FFFF, $sformatf("transfer %0d at the fall of rst_n", i));
      if (checks[i].error != (i >= 2) || (checks[i].error && checks[i].wait_cycles != 1))
        fail($sformatf("transfer %0d at the fall of rst_n: %s after %0d wait states, expected %s", i,
                       checks[i].error ? "ERROR" : "OKAY", checks[i].wait_cycles, (i >= 2) ? "ERROR" : "OKAY"));
    end
    checks.delete();

    // Engine transfers while rst_n is held, with ID and LOAD served
    t = ahb_push(1, ADDR_CTRL, 32'h1);
    checks.push_back(t);
    t = ahb_push(0, ADDR_STATUS, 0);
    checks.push_back(t);
    t = ahb_push(0, ADDR_FEAT_SHIFT, 0);
    checks.push_back(t);
    t = ahb_push(0, ADDR_FRAMES, 0);
    checks.push_back(t);
    t = ahb_push(1, ADDR_WINDOW + 8, 32'h0);
    checks.push_back(t);
    t = ahb_push(1, ADDR_WINDOW + 12, 32'h0);
    checks.push_back(t);
    ahb_wait(t);
    foreach (checks[i])
      if (!checks[i].error || checks[i].wait_cycles != 1)
        fail($sformatf("engine %s at %h while rst_n was held: %s after %0d wait states", checks[i].write ? "write" : "read",
                       checks[i].address, checks[i].error ? "ERROR" : "OKAY", checks[i].wait_cycles));
    checks.delete();
    read_expect(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID while rst_n held");
    t = ahb_push(1, ADDR_LOAD, 32'h0);
    ahb_wait(t);
    if (t.error || t.wait_cycles != 0)
      fail($sformatf("LOAD write while rst_n was held: %s after %0d wait states", t.error ? "ERROR" : "OKAY", t.wait_cycles));
    read_expect(ADDR_LOAD, 32'h0, 32'h3, "LOAD while rst_n held");

    // Back-to-back writes into the release. The first is sampled on the 2nd hclk edge after the pin
    // rises and gets ERROR, the next on the 4th, where cross_rst_hclk falls, and is taken.
    @(posedge hclk);
    #0.2;
    for (int i = 0; i < 3; i++) begin
      t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(9 + i));
      checks.push_back(t);
    end
    #(0.2 + 0.001 * random_range(0, 4500));
    avoid_edges();
    release_edge = hclk_cycle;
    rst_n = 1;
    ahb_wait(t);
    foreach (checks[i]) begin
      check_reset_outcome(checks[i], cross_rise_edge, cross_fall_edge, $sformatf("write %0d into the release of rst_n", i));
      if (checks[i].address_edge != release_edge + ((i == 0) ? 2 : 3 + i) || checks[i].error != (i == 0))
        fail($sformatf("write %0d into the release of rst_n: sampled on edge %0d after the rise, %s", i,
                       checks[i].address_edge - release_edge, checks[i].error ? "ERROR" : "OKAY"));
    end
    checks.delete();
    read_expect(ADDR_CTRL, 0, 32'h3, "CTRL after rst_n");
    read_expect(ADDR_FEAT_SHIFT, 11, 32'hF, "FEAT_SHIFT after rst_n");
    wait_clear_done();

    // Engine writes on each of the first five hclk edges after a minimum rst_n
    for (int edge_number = 1; edge_number <= 5; edge_number++)
      crossing_release_edge(edge_number);
    wait_clear_done();

    // Full weight load at one write per hclk, then a hop through it
    random_weights(12);
    request_grant();
    read_expect(ADDR_STATUS, 32'h4, 32'h77, "STATUS.GRANT");
    write_weight_image();
    release_grant();
    read_expect(ADDR_LOAD, 32'h0, 32'h3, "LOAD after release");
    shift = random_range(2, 6);
    amplitude = 1 << (shift + 7);
    configure(shift, 0);
    frames = 0;
    stream_hops(1, amplitude, 0);
    frames++;
    wait_drained(2 * frame_limit, "hop after load");

    // A request right behind a release waits until the slave is armed again
    request_grant();
    t = ahb_push(1, ADDR_LOAD, 32'h0);
    u = ahb_push(1, ADDR_LOAD, 32'h1);
    ahb_wait(u, 1000);
    if (t.error || u.error)
      fail("release and new request back to back got ERROR");
    if (t.wait_cycles != 0)
      fail($sformatf("release under a trusted grant took %0d wait states", t.wait_cycles));
    if (u.wait_cycles < 2)
      fail($sformatf("request right after a release took %0d wait states, before the slave could be armed", u.wait_cycles));
    wait_trusted_grant();
    release_grant();

    // Release with a hop waiting: writes right after it are refused, and a new request right
    // after the release is not trusted until the grant has been seen low
    request_grant();
    target = hops_received + 1;
    stream_hops(1, amplitude, 0);
    frames++;
    wait_hop_taken(target, "hop under grant");
    wait_status(32'h04, 32'h77, 4000, "context built under the grant");
    t = ahb_push(1, ADDR_LOAD, 32'h0);
    weight_pair_burst(12, 4, okay, first_okay);
    if (okay != 0)
      fail($sformatf("%0d weight writes taken after LOAD.REQ was cleared", okay));
    t = ahb_push(1, ADDR_LOAD, 32'h1);
    okay = 0;
    for (int i = 0; i < 4000 && okay == 0; i++)
      weight_pair_burst(12 + i % 4, 2, okay, first_okay);
    if (okay == 0)
      fail("weight writes never taken after the new request");
    weight_pair_burst(13, 8, okay, release_time);
    if (okay != 8)
      fail("weight writes refused under a trusted grant");
    release_grant();
    release_time = $realtime;
    wait_drained(2 * frame_limit, "hop around the release");
    if (tlast_times.size() == 0 || !(tlast_times[$] < first_okay || tlast_times[$] > release_time))
      fail("a weight write was taken while the waiting hop's frame ran");

    // A load request during a frame is granted only after it
    target = hops_received + 1;
    stream_hops(1, amplitude, 0);
    frames++;
    wait_hop_taken(target, "hop before request");
    wait_cycles(2000);
    t = ahb_push(1, ADDR_LOAD, 32'h1);
    okay = 0;
    for (int i = 0; i < 8000 && okay == 0; i++)
      weight_pair_burst(4 + i % 4, 2, okay, first_okay);
    wait_drained(2 * frame_limit, "hop before request");
    if (okay == 0 || tlast_times.size() == 0 || first_okay < tlast_times[$])
      fail("a weight write was taken during the frame that ran when LOAD.REQ was set");
    release_grant();
    stream_hops(2, amplitude, 0);
    frames += 2;
    wait_drained(3 * frame_limit, "hops after the second load");
    check_counters(frames, 0, "ahb");
    check_idle_status("ahb");
  endtask

  // An engine-register write right after a reset: refused up to the edge at which the crossing
  // leaves reset, performed from the next one
  task automatic engine_write_after_reset(logic [16:0] address, logic [31:0] value, logic [31:0] mask, string what);
    hnr_ahb_transfer t;
    bit error;
    t = ahb_push(1, address, value);
    ahb_wait(t);
    if (t.aborted) begin
      fail($sformatf("%s: write aborted", what));
      return;
    end
    if ((t.cross_reset_at_address || t.bus_reset_at_address) && !t.error)
      fail($sformatf("%s: write sampled before the crossing left reset was performed", what));
    if (!t.cross_reset_at_address && !t.bus_reset_at_address && t.error)
      fail($sformatf("%s: write sampled after both resets had ended got ERROR", what));
    if (!t.error) begin
      read_expect(address, value, mask, {what, " read back"});
    end else begin
      ahb_write(address, value, error);
      if (error)
        fail($sformatf("%s: second write got ERROR", what));
    end
  endtask

  // A minimum rst_n that falls and rises between two hclk edges, with an engine write sampled on the
  // given edge after the rise. cross_rst_hclk rises on the 2nd edge and falls on the 4th, so a write on
  // the 1st is taken and lost with the FIFO, on the 2nd and 3rd it gets ERROR, and from the 4th on it is
  // performed.
  task automatic crossing_release_edge(int sample_edge);
    hnr_ahb_transfer t;
    logic [31:0] value;
    longint base_edge;
    string what;
    what = $sformatf("engine write sampled on hclk edge %0d after rst_n", sample_edge);
    value = 32'(random_range(1, 15));
    @(posedge hclk);
    fork
      begin
        repeat (sample_edge - 1) @(posedge hclk);
        #0.2;
        t = ahb_push(1, ADDR_FEAT_SHIFT, value);
      end
      begin
        @(posedge hclk);
        base_edge = hclk_cycle;
        #(0.3 + 0.001 * random_range(0, 2500));
        pulse_engine_reset(2 * clk_period);
        if (hclk_cycle != base_edge)
          fail({what, ": rst_n did not rise before the next hclk edge"});
      end
    join
    ahb_wait(t);
    if (t.address_edge != base_edge + sample_edge)
      fail($sformatf("%s: sampled on edge %0d", what, t.address_edge - base_edge));
    check_reset_outcome(t, cross_rise_edge, cross_fall_edge, what);
    if (t.error != (sample_edge == 2 || sample_edge == 3) || (t.error && t.wait_cycles != 1))
      fail($sformatf("%s: %s after %0d wait states", what, t.error ? "ERROR" : "OKAY", t.wait_cycles));
    read_expect(ADDR_FEAT_SHIFT, (sample_edge >= 4) ? value : 32'd0, 32'hF, what);
  endtask

  // Traffic on all ports while a reset hits: streams, gain back-pressure and AHB reads
  bit background_reads;

  initial begin
    background_reads = 0;
    forever begin
      @(posedge hclk);
      if (background_reads && ahb_queue.size() == 0 && hresetn) begin
        hnr_ahb_transfer t;
        t = ahb_push(0, (random_range(0, 1) == 0) ? ADDR_ID : ADDR_FRAMES, 0);
        if (random_range(0, 3) == 0)
          t = ahb_push(1, ADDR_LOAD, 0);
      end
    end
  end

  task automatic check_bus_reset_ports();
    @(posedge hclk);
    #0.1;
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low in the first cycle of hresetn with no transfer");
    if (ahb_hresp !== 1'b0)
      fail("ahb_hresp high in the first cycle of hresetn");
  endtask

  task automatic run_resets();
    int shift;
    int amplitude;
    int drops;
    logic [31:0] load;
    logic [31:0] status;
    bit error;
    realtime clear_end;
    hnr_ahb_transfer t;
    hnr_ahb_transfer u;
    start_up();
    random_weights(12);
    load_weights();
    shift = 0;
    amplitude = 1 << 8;
    configure(shift, 0);

    // rst_n alone at minimum length in mid-traffic, with the stream continuing mid-hop
    gain_ready_mode = 1;
    gain_ready_percent = 70;
    stream_hops(1, amplitude, 0);
    slow_hops(2, amplitude);
    background_reads = 1;
    wait_gains_flowing();
    wait_cycles(random_range(0, 1500));
    clk_phase();
    if (expected_beats.size() == 0 && rx_count == 0)
      fail("rst_n in traffic hit neither a frame's gains nor a hop");
    pulse_engine_reset(2 * clk_period);
    background_reads = 0;
    engine_write_after_reset(ADDR_CTRL, 32'h1, 32'h3, "CTRL after rst_n");
    read_expect(ADDR_FEAT_SHIFT, 0, 32'hFFFF_FFFF, "FEAT_SHIFT after rst_n");
    stream_hops(2, amplitude, 0);
    wait_drained(6 * frame_limit, "after rst_n in traffic");
    check_counters(frames_since_reset, expected_drops, "after rst_n in traffic");

    // hresetn alone at minimum length in mid-traffic; frames go on; a write sampled in the bus reset
    stream_hops(3, amplitude, 0);
    background_reads = 1;
    wait_cycles(random_range(6000, 20000));
    hclk_phase();
    avoid_edges();
    hresetn = 0;
    check_bus_reset_ports();
    background_reads = 0;
    @(posedge hclk);
    #(1.0);
    ahb_abort_in_reset = 0;
    avoid_edges();
    hresetn = 1;
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(shift ^ 1));
    u = ahb_push(1, ADDR_CTRL, 32'h1);
    ahb_wait(u);
    if (!t.error || !t.bus_reset_at_address)
      fail("write sampled in the first cycle after hresetn rose was performed");
    if (u.error || u.bus_reset_at_address || u.cross_reset_at_address)
      fail($sformatf("first transfer sampled after bus_rst fell: error %b, sampled in reset %b",
                     u.error, u.bus_reset_at_address));
    ahb_abort_in_reset = 1;
    read_expect(ADDR_FEAT_SHIFT, 32'(shift), 32'hF, "FEAT_SHIFT after hresetn");
    read_expect(ADDR_LOAD, 0, 32'h3, "LOAD after hresetn");
    read_expect(ADDR_CTRL, 1, 32'h3, "CTRL after hresetn");
    wait_drained(6 * frame_limit, "after hresetn in traffic");

    // A NONSEQ sampled while hresetn is still low
    hclk_phase();
    avoid_edges();
    hresetn = 0;
    check_bus_reset_ports();
    ahb_abort_in_reset = 0;
    @(posedge hclk);
    #(0.5);
    t = ahb_push(0, ADDR_ID, 0);
    @(posedge hclk);
    @(posedge hclk);
    #(1.0);
    if (ahb_hreadyout !== 1'b0)
      fail("ahb_hreadyout high with a transfer captured in hresetn");
    avoid_edges();
    hresetn = 1;
    ahb_wait(t);
    if (!t.error || t.wait_cycles < 3)
      fail($sformatf("read sampled while hresetn was low: error %b after %0d wait states", t.error, t.wait_cycles));
    ahb_abort_in_reset = 1;
    read_expect(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID after hresetn");

    // Engine writes after a minimum hresetn with the bus idle on the first two edges
    bus_release_edge(3, shift);
    bus_release_edge(4, shift);

    // Both resets together in mid-traffic, each at its minimum length
    stream_hops(3, amplitude, 5);
    background_reads = 1;
    wait_cycles(random_range(12000, 24000));
    background_reads = 0;
    clk_phase();
    fork
      pulse_engine_reset(2 * clk_period);
      pulse_bus_reset(2 * hclk_period);
    join
    repeat (3) @(posedge hclk);
    read_expect(ADDR_CTRL, 0, 32'h3, "CTRL after both resets");
    read_expect(ADDR_LOAD, 0, 32'h3, "LOAD after both resets");
    set_feature_shift(shift);
    set_control(1, 0);
    stream_hops(2, amplitude, 0);
    wait_drained(6 * frame_limit, "after both resets");
    check_counters(frames_since_reset, expected_drops, "after both resets");

    // rst_n at minimum length while the engine is idle and its clock gated, a hop at once
    wait_cycles(4000);
    clk_phase();
    fork
      pulse_engine_reset(2 * clk_period);
      begin
        #(2 * clk_period + 0.01);
        stream_hops(1, amplitude, 0);
      end
    join
    engine_write_after_reset(ADDR_CTRL, 32'h1, 32'h3, "CTRL after idle rst_n");
    wait_drained(3 * frame_limit, "hop after idle rst_n");
    check_counters(frames_since_reset, 0, "after idle rst_n");

    // rst_n mid-hop with the engine idle; the DSP goes on with the rest of the hop
    wait_cycles(2000);
    hop_mid_reset(amplitude);
    hop_mid_reset(amplitude);
    check_counters(frames_since_reset, expected_drops, "after rst_n mid-hop");
    if (expected_drops != 1)
      fail($sformatf("bench receiver counted %0d drops after rst_n mid-hop", expected_drops));

    // rst_n while the load grant is held: LOAD.REQ stays and the grant comes back after the state clear
    request_grant();
    clk_phase();
    pulse_engine_reset(2 * clk_period);
    // engine_rst falls two clk edges after the pin, and the clear takes 256 cycles from there
    clear_end = $realtime + 258 * clk_period;
    t = ahb_push(1, ADDR_WINDOW, model.window_word(0));
    u = ahb_push(1, ADDR_WINDOW + 4, model.window_word(4));
    ahb_wait(u);
    if (!t.error || !u.error)
      fail("weight write taken in the first cycles after rst_n");
    read_expect(ADDR_LOAD, 1, 32'h1, "LOAD.REQ after rst_n");
    status = 32'h2;
    for (int i = 0; i < 200 && status[1]; i++) begin
      ahb_read(ADDR_STATUS, status, error);
      if (error)
        status = 32'h2;
      else if (status[2] && status[1])
        fail($sformatf("STATUS %h: grant during the state clear", status));
    end
    if (status[1])
      fail("state clear never ended with LOAD.REQ set");
    load = 0;
    for (int i = 0; i < 400 && !load[1]; i++) begin
      t = ahb_push(0, ADDR_LOAD, 0);
      ahb_wait(t);
      load = t.read_data;
      if (t.error || t.aborted)
        fail("read of LOAD got ERROR while the grant came back");
      if (load[1] && t.end_time < clear_end)
        fail($sformatf("LOAD.GRANT read %0.1f ns before the state clear could end", clear_end - t.end_time));
    end
    if (!load[1])
      fail("grant did not come back after rst_n with LOAD.REQ set");
    rewrite_weight_set(random_range(0, 15), 12);

    // hresetn while the grant is held: it falls, and weight writes are refused
    hclk_phase();
    pulse_bus_reset(2 * hclk_period);
    repeat (3) @(posedge hclk);
    read_expect(ADDR_LOAD, 0, 32'h3, "LOAD after hresetn under grant");
    t = ahb_push(1, ADDR_WINDOW, model.window_word(0));
    u = ahb_push(1, ADDR_WINDOW + 4, model.window_word(4));
    ahb_wait(u);
    if (!t.error || !u.error)
      fail("weight write taken after hresetn dropped the request");
    set_feature_shift(shift);
    set_control(1, 0);
    stream_hops(2, amplitude, 10);
    wait_drained(4 * frame_limit, "after resets under grant");
    check_counters(frames_since_reset, expected_drops, "resets");
  endtask

  // A minimum hresetn, then IDLE until an engine write is sampled on the given edge after the rise.
  // bus_rst falls on the 2nd edge and cross_rst_hclk on the 4th, so the write gets ERROR on the 3rd
  // and is performed from the 4th on. The engine registers keep their values.
  task automatic bus_release_edge(int sample_edge, int shift);
    hnr_ahb_transfer t;
    longint base_edge;
    string what;
    what = $sformatf("engine write sampled on hclk edge %0d after hresetn", sample_edge);
    hclk_phase();
    pulse_bus_reset(2 * hclk_period);
    base_edge = hclk_cycle;
    repeat (sample_edge - 2) @(posedge hclk);
    #0.2;
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(shift ^ 1));
    ahb_wait(t);
    if (t.address_edge != base_edge + sample_edge)
      fail($sformatf("%s: sampled on edge %0d", what, t.address_edge - base_edge));
    if (t.error != (sample_edge < 4) || (t.error && t.wait_cycles != 1))
      fail($sformatf("%s: %s after %0d wait states", what, t.error ? "ERROR" : "OKAY", t.wait_cycles));
    read_expect(ADDR_FEAT_SHIFT, (sample_edge < 4) ? 32'(shift) : 32'(shift ^ 1), 32'hF, what);
    write_expect(ADDR_FEAT_SHIFT, 32'(shift), 0, {what, ": restore"});
  endtask

  // Sends part of a hop, pulses rst_n mid-hop, then lets the DSP finish that hop and send another
  task automatic hop_mid_reset(int amplitude);
    hnr_hop hop;
    int cut;
    int accepted;
    hop = random_hop(amplitude);
    cut = random_range(5, 60);
    accepted = feat_accepted;
    push_hop_beats(hop, 0, hop_beats, hop_beats - 1, 0);
    wait_accepted(accepted + cut, 2000, "beats before the mid-hop reset");
    clk_phase();
    pulse_engine_reset(2 * clk_period);
    repeat (4) @(posedge hclk);
    set_control(1, 0);
    stream_hops(1, amplitude, 0);
    wait_drained(3 * frame_limit, "after the mid-hop reset");
  endtask

  // One reset at each clk cycle of a write crossing and of a read crossing, from the address phase on.
  // Steps of one clk period move the fall through 27 points of the hclk period.
  int sweep_okay[7];
  int sweep_error[7];
  int sweep_aborted[7];
  int sweep_cycle_hits[7][10];
  int sweep_phase_hits[7][5];

  task automatic run_reset_sweep();
    int kinds;
    int offsets;
    string hits;
    start_up();
    kinds = 6;
    offsets = 64;
    for (int kind = 0; kind <= kinds; kind++) begin
      sweep_okay[kind] = 0;
      sweep_error[kind] = 0;
      sweep_aborted[kind] = 0;
      for (int i = 0; i < 10; i++)
        sweep_cycle_hits[kind][i] = 0;
      for (int i = 0; i < 5; i++)
        sweep_phase_hits[kind][i] = 0;
      if (kind == kinds) begin
        for (int offset = 0; offset < 31; offset++)
          sweep_full_fifo(offset);
      end else begin
        for (int offset = -6; offset < offsets; offset += (kind >= 4) ? 3 : 1)
          sweep_point(kind, offset);
      end
      hits = "";
      for (int i = 0; i < 10; i++)
        hits = {hits, $sformatf(" %0d", sweep_cycle_hits[kind][i])};
      hits = {hits, ", in each ns of the hclk period:"};
      for (int i = 0; i < 5; i++)
        hits = {hits, $sformatf(" %0d", sweep_phase_hits[kind][i])};
      $display("NOTE sweep kind %0d: %0d OKAY, %0d ERROR, %0d ended by the master's reset; falls in the address phase, data cycles 1 to 8 and after:%s",
               kind, sweep_okay[kind], sweep_error[kind], sweep_aborted[kind], hits);
    end

    // rst_n must have met the address phase and every data cycle of the read (five) and of the write
    // waiting on a full FIFO (four at least), at every ns of the hclk period
    for (int i = 0; i <= 5; i++)
      if (sweep_cycle_hits[1][i] == 0)
        fail($sformatf("sweep: no rst_n fell in cycle %0d of an engine read", i));
    for (int i = 0; i <= 4; i++)
      if (sweep_cycle_hits[6][i] == 0)
        fail($sformatf("sweep: no rst_n fell in cycle %0d of a write waiting on the full FIFO", i));
    for (int kind = 0; kind <= kinds; kind += (kind == 1) ? 5 : 1)
      for (int i = 0; i < 5; i++)
        if (sweep_phase_hits[kind][i] == 0)
          fail($sformatf("sweep: no rst_n of kind %0d fell %0d ns into the hclk period", kind, i));
  endtask

  // Where the reset falls: the transfer's address phase (0), its data cycle, or after it (9)
  function automatic void note_fall(int kind, hnr_ahb_transfer t);
    int cycle;
    int phase;
    if (t.done)
      cycle = 9;
    else if (t.address_edge < 0)
      cycle = 0;
    else
      cycle = (t.wait_cycles < 8) ? t.wait_cycles + 1 : 8;
    sweep_cycle_hits[kind][cycle]++;
    phase = int'($floor(($realtime - hclk_rise_time) / (hclk_period / 5.0)));
    if (phase >= 0 && phase < 5)
      sweep_phase_hits[kind][phase]++;
  endfunction

  // A write waiting on the full FIFO. The engine pops one entry per clk cycle, so at the nominal clocks
  // the FIFO never fills. For these points clk runs at 23.7 ns, and of twelve back-to-back writes the
  // ninth finds eight entries unreleased and waits for at least four cycles. rst_n lasts two periods of
  // this clock and falls from the ninth write's address phase on.
  localparam real SLOW_CLK_PERIOD = 23.7;

  task automatic sweep_full_fifo(int offset);
    hnr_ahb_transfer t;
    hnr_ahb_transfer writes[$];
    real nominal;
    longint rise_before;
    logic [31:0] expected;
    string what;
    what = $sformatf("rst_n %0.2f ns into the address phase of a write behind a full FIFO", 0.6 + 0.79 * offset);
    nominal = clk_period;
    @(posedge clk);
    clk_period = SLOW_CLK_PERIOD;
    wait_cycles(3);
    @(posedge hclk);
    #0.2;
    for (int i = 0; i < 12; i++) begin
      t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(i + 1));
      writes.push_back(t);
    end
    repeat (9) @(posedge hclk);
    #(0.6 + 0.79 * offset);
    avoid_edges();
    note_fall(6, writes[8]);
    rise_before = cross_rise_edge;
    pulse_engine_reset(2 * clk_period);
    @(posedge clk);
    clk_period = nominal;
    ahb_wait(t);
    while (cross_hclk)
      @(posedge hclk);
    if (cross_rise_edge == rise_before)
      fail({what, ": cross_rst_hclk never rose"});

    // Writes taken before the rise are lost, and those sampled after the fall are performed
    expected = 0;
    foreach (writes[i]) begin
      check_reset_outcome(writes[i], cross_rise_edge, cross_fall_edge, $sformatf("%s, write %0d", what, i));
      if (!writes[i].error && writes[i].address_edge >= cross_fall_edge)
        expected = writes[i].data;
      if (writes[i].error)
        sweep_error[6]++;
      else
        sweep_okay[6]++;
    end
    repeat (4) @(posedge hclk);
    read_expect(ADDR_FEAT_SHIFT, expected, 32'hF, {what, ": FEAT_SHIFT afterwards"});
    write_expect(ADDR_FEAT_SHIFT, 32'h3, 0, {what, ": write after the reset"});
    read_expect(ADDR_FEAT_SHIFT, 32'h3, 32'hF, {what, ": read after the reset"});
  endtask

  // kind: bit 0 read, bits 2:1 reset (0 rst_n, 1 hresetn, 2 both)
  task automatic sweep_point(int kind, int offset);
    hnr_ahb_transfer t;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit error;
    bit read;
    bit engine;
    bit bus;
    longint rise_before;
    string what;
    read = kind[0];
    engine = kind / 2 != 1;
    bus = kind / 2 != 0;
    what = $sformatf("%s at %0d clk into a %s", engine ? (bus ? "both resets" : "rst_n") : "hresetn", offset,
                     read ? "read" : "write");
    old_value = 32'(random_range(1, 7));
    new_value = old_value + 8;
    write_expect(ADDR_FEAT_SHIFT, old_value, 0, {what, ": set-up"});
    read_expect(ADDR_FEAT_SHIFT, old_value, 32'hF, {what, ": set-up"});

    // Transfer, with the reset a given number of clk cycles after its address phase is sampled
    @(posedge hclk);
    #0.2;
    t = ahb_push(!read, ADDR_FEAT_SHIFT, new_value);
    @(posedge hclk);
    #(hclk_period + 0.05 + offset * clk_period);
    avoid_edges();
    note_fall(kind, t);
    rise_before = cross_rise_edge;
    if (engine && bus) begin
      fork
        pulse_engine_reset(2 * clk_period);
        pulse_bus_reset(2 * hclk_period);
      join
    end else if (engine) begin
      pulse_engine_reset(2 * clk_period);
    end else begin
      pulse_bus_reset(2 * hclk_period);
    end
    ahb_wait(t);
    repeat (4) @(posedge hclk);
    if (engine && !bus) begin
      while (cross_hclk)
        @(posedge hclk);
      if (cross_rise_edge == rise_before)
        fail({what, ": cross_rst_hclk never rose"});
      check_reset_outcome(t, cross_rise_edge, cross_fall_edge, what);
    end
    if (t.aborted)
      sweep_aborted[kind]++;
    else if (t.error)
      sweep_error[kind]++;
    else
      sweep_okay[kind]++;

    // Outcome of the interrupted transfer
    if (read && t.done && !t.aborted && !t.error && t.read_data[3:0] !== old_value[3:0])
      fail($sformatf("%s: read returned %h, expected %h or ERROR", what, t.read_data, old_value));
    if (bus && !t.aborted && t.end_time > 0 && t.error && !engine)
      fail($sformatf("%s: ERROR although the engine was not in reset", what));

    // State afterwards: rst_n clears the register; hresetn keeps it or the interrupted write
    ahb_read(ADDR_FEAT_SHIFT, value, error);
    if (error) begin
      fail({what, ": read after the reset got ERROR"});
    end else if (engine && value[3:0] !== 4'h0) begin
      fail($sformatf("%s: FEAT_SHIFT %h after rst_n, expected 0", what, value));
    end else if (!engine && value[3:0] !== old_value[3:0] && !(value[3:0] === new_value[3:0] && !read)) begin
      fail($sformatf("%s: FEAT_SHIFT %h after hresetn, expected %h or the new %h", what, value, old_value, new_value));
    end
    if (!read && !engine && t.done && !t.aborted && t.error)
      if (value[3:0] !== old_value[3:0])
        fail({what, ": a refused write was applied"});

    // No stale entry crosses later, and the crossing works
    repeat (6) @(posedge hclk);
    read_expect(ADDR_FEAT_SHIFT, value, 32'hF, {what, ": stale write crossed after the reset"});
    write_expect(ADDR_FEAT_SHIFT, old_value ^ 32'h3, 0, {what, ": write after the reset"});
    read_expect(ADDR_FEAT_SHIFT, old_value ^ 32'h3, 32'hF, {what, ": read after the reset"});
    read_expect(ADDR_ID, id_value, 32'hFFFF_FFFF, {what, ": ID"});
  endtask


  // LOAD.LOST reference at the ports

  // A push into the write FIFO: the hclk edge that ended the write's data phase, the clk edges seen by
  // then, and the edge by which the write side has judged it released (-1 while the bench cannot tell)
  typedef struct packed {
    longint pushed;
    longint clk_index;
    longint judged;
  } fifo_push_t;

  fifo_push_t lost_pushes[$];
  bit lost_known;
  bit lost_value;
  bit lost_cross_before;
  longint lost_set_edge;
  int lost_decision;
  longint lost_fall_clk;
  bit lost_req_copy;
  bit lost_resend_open;
  bit lost_resend_unjudged;
  longint lost_resend_close_edge;
  hnr_ahb_transfer lost_lone_write;
  int lost_reads_exact;
  int lost_reads_free;
  int lost_decisions[3];
  int lost_drops_certain;
  int lost_last_drops;
  bit lost_trace;

  always @(negedge rst_n)
    if (!cross_hclk)
      lost_fall_clk = clk_cycle;

  function automatic bit pushing_write(hnr_ahb_transfer t);
    return t.address == ADDR_CTRL || t.address == ADDR_FEAT_SHIFT || t.address == ADDR_LOAD || weight_write_transfer(t);
  endfunction

  // Writes that cannot have been popped before the read side reset. The engine pops at most one entry
  // per clk edge, and never before the second clk edge after the push, behind the two-stage synchronizer.
  function automatic int certain_drops(longint fall_clk);
    longint earliest;
    int count;
    earliest = -1;
    count = 0;
    foreach (lost_pushes[i]) begin
      earliest = (lost_pushes[i].clk_index + 2 > earliest + 1) ? lost_pushes[i].clk_index + 2 : earliest + 1;
      if (earliest > fall_clk)
        count++;
    end
    return count;
  endfunction

  // Decision on J for the reset whose cross_rst_hclk rose on edge rise: 2 set, 1 free, 0 unchanged
  function automatic int lost_decide(longint rise);
    int decision;
    decision = (lost_resend_open || lost_resend_unjudged) ? 1 : 0;
    foreach (lost_pushes[i]) begin
      if (lost_pushes[i].pushed >= rise - 3)
        decision = 2;
      else if ((lost_pushes[i].judged < 0 || lost_pushes[i].judged > rise - 1) && decision == 0)
        decision = 1;
    end
    lost_last_drops = certain_drops(lost_fall_clk);
    lost_drops_certain += lost_last_drops;
    if (lost_last_drops > 0)
      decision = 2;
    return decision;
  endfunction

  function automatic void lost_clear();
    lost_known = 1;
    lost_value = 0;
  endfunction

  // Read data against the reference, and what the transfer tells the reference about the FIFO
  function automatic void lost_transfer_cycle(hnr_ahb_transfer t, longint cycle_end, bit ending, bit cross_now,
                                              logic [31:0] read_data);
    // Read data against the reference
    if (judge && ending && !t.write && t.size == 3'd2) begin
      if (t.address == ADDR_LOAD) begin
        if (read_data[31:3] !== 29'd0)
          fail($sformatf("LOAD read %h: bits 31:3 not 0", read_data));
        if (!lost_known) begin
          lost_reads_free++;
        end else begin
          lost_reads_exact++;
          if (read_data[2] !== lost_value)
            fail($sformatf("LOAD.LOST read %b on hclk edge %0d, expected %b (last reset: decision %0d, %0d writes that got OKAY certainly dropped)",
                           read_data[2], cycle_end, lost_value, lost_decision, lost_last_drops));
        end
        if (lost_trace)
          $display("NOTE lost read %b on edge %0d, reference %s", read_data[2], cycle_end, lost_known ? (lost_value ? "1" : "0") : "free");
      end else if (t.address == ADDR_ID && columns != 0 && read_data !== id_value) begin
        fail($sformatf("ID read %h, expected %h", read_data, id_value));
      end else if (t.address == ADDR_CTRL && read_data[31:2] !== 30'd0) begin
        fail($sformatf("CTRL read %h: unused bits not 0", read_data));
      end else if (t.address == ADDR_FEAT_SHIFT && read_data[31:4] !== 28'd0) begin
        fail($sformatf("FEAT_SHIFT read %h: unused bits not 0", read_data));
      end
    end

    // Writes and reads that tell the reference about the FIFO
    if (ending && t.write && t.address == ADDR_LOAD) begin
      lost_req_copy = t.data[0];
      if (!cross_now && lost_resend_open) begin
        lost_resend_open = 0;
        lost_resend_close_edge = cycle_end;
      end
    end
    if (ending && t.write && !cross_now && pushing_write(t)) begin
      fifo_push_t entry;
      entry.pushed = cycle_end;
      entry.clk_index = clk_cycle;
      entry.judged = (t == lost_lone_write) ? cycle_end + 3 : -1;
      lost_pushes.push_back(entry);
    end
    if (ending && !t.write && engine_register_transfer(t)) begin
      foreach (lost_pushes[i])
        if (lost_pushes[i].judged < 0 && lost_pushes[i].pushed <= t.address_edge)
          lost_pushes[i].judged = cycle_end;
      if (!lost_resend_open && lost_resend_unjudged && t.address_edge > lost_resend_close_edge)
        lost_resend_unjudged = 0;
    end
    if (ending && !t.write && t.address == ADDR_LOAD && read_data[1] === 1'b1 && !cross_now && lost_resend_open) begin
      lost_resend_open = 0;
      lost_resend_close_edge = cycle_end;
    end
  endfunction

  // One hclk cycle, judged at the sample point before the edge that ends it
  function automatic void lost_step();
    hnr_ahb_transfer t;
    longint cycle_end;
    bit bus;
    bit cross_now;
    bit ready;
    bit response;
    bit word_read;
    bit ending;
    logic [31:0] read_data;
    cycle_end = hclk_cycle + 1;
    t = ahb_data_phase;
    bus = bus_in_reset();
    cross_now = cross_hclk;
    ready = ahb_hready;
    response = ahb_hresp;
    read_data = ahb_hrdata;
    word_read = 0;
    ending = 0;

    // Every access to the transfer is nested under the null test, since the simulator of the sign-off
    // evaluates the whole condition even where the handle is null
    if (t != null) begin
      word_read = t.select && t.trans[1] && t.address == ADDR_LOAD && !t.write && t.size == 3'd2;
      ending = t.select && t.trans[1] && ready && !response && !bus;
      lost_transfer_cycle(t, cycle_end, ending, cross_now, read_data);
    end

    // The flag on this edge
    if (bus) begin
      lost_clear();
      lost_pushes.delete();
      lost_req_copy = 0;
      lost_resend_open = 0;
      lost_resend_unjudged = 0;
    end else if (cross_now && !lost_cross_before) begin
      lost_set_edge = cycle_end;
      lost_decision = lost_decide(cycle_end - 1);
      lost_decisions[lost_decision]++;
      if (lost_trace)
        $display("NOTE lost J on edge %0d: decision %0d, %0d pushes, %0d certainly dropped", cycle_end, lost_decision,
                 lost_pushes.size(), lost_last_drops);
      lost_pushes.delete();
      lost_resend_open = 0;
      lost_resend_unjudged = 0;
      if (lost_decision == 2) begin
        lost_known = 1;
        lost_value = 1;
      end else if (lost_decision == 1) begin
        if (word_read || !lost_value)
          lost_known = 0;
      end else if (word_read) begin
        lost_clear();
      end
    end else if (word_read) begin
      lost_clear();
    end

    // The slave sends REQ = 1 again after a crossing reset, at a time the bench does not see
    if (!bus && lost_cross_before && !cross_now && lost_req_copy) begin
      lost_resend_open = 1;
      lost_resend_unjudged = 1;
    end
    lost_cross_before = cross_now;
  endfunction

  initial begin
    lost_known = 0;
    lost_value = 0;
    lost_cross_before = 0;
    lost_set_edge = -10;
    lost_decision = 0;
    lost_fall_clk = 0;
    lost_req_copy = 0;
    lost_resend_open = 0;
    lost_resend_unjudged = 0;
    lost_resend_close_edge = 0;
    lost_lone_write = null;
    lost_reads_exact = 0;
    lost_reads_free = 0;
    lost_drops_certain = 0;
    lost_last_drops = 0;
    for (int i = 0; i < 3; i++)
      lost_decisions[i] = 0;
    forever begin
      @(hclk_sample);
      lost_step();
    end
  end

  // Lost-write runs

  task automatic wait_crossing_out();
    @(posedge hclk);
    while (cross_hclk || bus_in_reset())
      @(posedge hclk);
    repeat (2) @(posedge hclk);
  endtask

  task automatic read_load(output logic [31:0] value, input string what);
    bit error;
    ahb_read(ADDR_LOAD, value, error);
    if (error)
      fail($sformatf("%s: read of LOAD got ERROR", what));
  endtask

  // The reference must hold the value that the case gives, and the port must show it
  task automatic expect_lost(bit value, string what);
    logic [31:0] load;
    if (!lost_known || lost_value != value)
      fail($sformatf("%s: the case gives LOAD.LOST %0d, the reference holds %s", what, value,
                     lost_known ? (lost_value ? "1" : "0") : "either"));
    read_load(load, what);
    if (load[2] !== value)
      fail($sformatf("%s: LOAD %h, LOST expected %0d", what, load, value));
  endtask

  // Waits until the write is pushed, then asserts rst_n in the next hclk cycle
  task automatic reset_behind(hnr_ahb_transfer t, real length);
    while (!t.done) begin
      @(posedge hclk);
      #0.1;
    end
    #0.2;
    pulse_engine_reset(length);
  endtask

  // A write that got OKAY and is lost to a minimum rst_n
  task automatic lost_set_flag(string what);
    hnr_ahb_transfer t;
    @(posedge hclk);
    #0.2;
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(1, 15)));
    reset_behind(t, 2 * clk_period);
    if (t.error || t.aborted)
      fail({what, ": the write to be lost got no OKAY"});
    wait_crossing_out();
    if (!lost_known || !lost_value)
      fail({what, ": the reference did not set the flag"});
  endtask

  // A read of an engine register right after a write: the text gives 6 wait states, so the write side
  // has seen the write released on the second edge after its push
  task automatic check_release_timing(string what);
    hnr_ahb_transfer t;
    hnr_ahb_transfer u;
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(0, 15)));
    u = ahb_push(0, ADDR_FEAT_SHIFT, 0);
    ahb_wait(u);
    if (t.error || u.error || u.wait_cycles != 6)
      fail($sformatf("%s: read right after a write took %0d wait states (error %b %b), the text gives 6", what,
                     u.wait_cycles, t.error, u.error));
  endtask

  // One write alone in an idle FIFO, and a reset offset clk periods after its address phase is sampled
  int lost_sweep_outcomes[2][3];

  task automatic lost_sweep_point(bit bus, int offset);
    hnr_ahb_transfer t;
    logic [31:0] load;
    logic [31:0] value;
    bit error;
    int earlier;
    earlier = random_range(0, 3);
    for (int i = 0; i < earlier; i++)
      void'(ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(0, 15))));
    ahb_read(ADDR_FEAT_SHIFT, value, error);
    read_load(load, "sweep set-up");
    @(posedge hclk);
    #0.2;
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(0, 15)));
    lost_lone_write = t;
    @(posedge hclk);
    #(hclk_period + 0.05 + offset * clk_period);
    avoid_edges();
    if (bus)
      pulse_bus_reset(2 * hclk_period);
    else
      pulse_engine_reset(2 * clk_period);
    ahb_wait(t);
    wait_crossing_out();
    lost_lone_write = null;
    lost_sweep_outcomes[bus][lost_known ? lost_value : 2]++;
    if (!lost_known)
      fail($sformatf("sweep %s at offset %0d: the reference left the flag free for a lone write", bus ? "hresetn" : "rst_n", offset));
    read_load(load, "sweep");
  endtask

  // A lost write and a LOAD transfer sampled gap cycles after its push; rst_n falls just after the push
  // (kind 0 word read, 1 write of REQ = 0, 2 halfword read, which gets ERROR)
  int lost_access_free;

  task automatic lost_access_point(int gap, int kind, real length);
    hnr_ahb_transfer t;
    hnr_ahb_transfer a;
    logic [31:0] load;
    string what;
    what = $sformatf("LOAD %s sampled %0d cycles after a lost push, rst_n of %0.2f ns",
                     kind == 0 ? "read" : (kind == 1 ? "write" : "halfword read"), gap, length);
    read_load(load, what);
    @(posedge hclk);
    #0.2;
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(1, 15)));
    for (int i = 0; i < gap; i++) begin
      a = ahb_push(0, ADDR_ID, 0);
      a.trans = TRANS_IDLE;
    end
    a = ahb_push(kind == 1, ADDR_LOAD, 0);
    if (kind == 2)
      a.size = 3'd1;
    reset_behind(t, length);
    ahb_wait(a);
    if (a.address_edge != t.end_edge + gap)
      fail($sformatf("%s: sampled %0d edges after the push", what, a.address_edge - t.end_edge));
    if (kind == 2 && !a.error)
      fail({what, ": OKAY to a halfword transfer"});
    wait_crossing_out();
    if (!lost_known)
      lost_access_free++;
    read_load(load, what);
  endtask

  // Writes behind a full FIFO on a slow clk, then a minimum reset of one kind
  task automatic lost_full_fifo(bit bus, string what);
    hnr_ahb_transfer writes[$];
    hnr_ahb_transfer t;
    logic [31:0] load;
    logic [31:0] value;
    logic [31:0] last_okay;
    real nominal;
    bit error;
    write_expect(ADDR_FEAT_SHIFT, 0, 0, {what, ": set-up"});
    read_expect(ADDR_FEAT_SHIFT, 0, 32'hF, {what, ": set-up"});
    read_load(load, what);
    nominal = clk_period;
    @(posedge clk);
    clk_period = SLOW_CLK_PERIOD;
    wait_cycles(3);
    @(posedge hclk);
    #0.2;
    for (int i = 0; i < 12; i++) begin
      t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(i % 15 + 1));
      writes.push_back(t);
    end
    repeat (random_range(6, 12)) @(posedge hclk);
    #(0.4 + 0.001 * random_range(0, 4000));
    if (bus)
      pulse_bus_reset(2 * hclk_period);
    else
      pulse_engine_reset(2 * clk_period);
    @(posedge clk);
    clk_period = nominal;
    ahb_wait(t);
    wait_crossing_out();
    last_okay = 0;
    foreach (writes[i])
      if (!writes[i].error && !writes[i].aborted)
        last_okay = writes[i].data;
    ahb_read(ADDR_FEAT_SHIFT, value, error);
    if (bus) begin
      if (value[3:0] === last_okay[3:0])
        fail({what, ": hresetn dropped no write that got OKAY"});
      $display("NOTE %s: FEAT_SHIFT %0d, last write with OKAY %0d, so writes with OKAY were dropped", what, value, last_okay);
      expect_lost(0, what);
    end else begin
      if (lost_last_drops == 0)
        fail({what, ": the bench counted no certain drop"});
      $display("NOTE %s: %0d writes that got OKAY certainly dropped", what, lost_last_drops);
      expect_lost(1, what);
    end
  endtask

  task automatic run_lost_write();
    hnr_ahb_transfer t;
    logic [31:0] load;
    real nominal;
    start_up();
    expect_lost(0, "after power-up");
    read_expect(ADDR_LOAD, 0, 32'hFFFF_FFFF, "LOAD after power-up");

    // Traffic without a reset never sets the flag
    for (int i = 0; i < 10; i++)
      void'(ahb_push(1, (i % 2) ? ADDR_CTRL : ADDR_FEAT_SHIFT, 32'(i & 2)));
    expect_lost(0, "writes without a reset");

    // A lone write, with rst_n and then hresetn swept across its passage through the FIFO
    check_release_timing("before the sweep");
    for (int offset = -6; offset < 48; offset++)
      lost_sweep_point(0, offset);
    for (int offset = -6; offset < 48; offset += 3)
      lost_sweep_point(1, offset);
    check_release_timing("after the sweep");
    $display("NOTE lost sweep: rst_n %0d unchanged, %0d set; hresetn %0d cleared, %0d set",
             lost_sweep_outcomes[0][0], lost_sweep_outcomes[0][1], lost_sweep_outcomes[1][0], lost_sweep_outcomes[1][1]);
    if (lost_sweep_outcomes[0][0] == 0 || lost_sweep_outcomes[0][1] < 10 || lost_sweep_outcomes[1][1] != 0)
      fail("lost sweep: the outcomes do not cover both values");

    // LOAD accesses around J, with a minimum and a long rst_n
    lost_access_free = 0;
    for (int gap = 0; gap < 8; gap++) begin
      lost_access_point(gap, gap % 3, 2 * clk_period);
      lost_access_point(gap, (gap + 1) % 3, 4 * hclk_period);
    end
    if (lost_access_free > 0)
      fail($sformatf("access sweep: %0d points left free", lost_access_free));

    // Accesses that must not clear the flag
    lost_set_flag("no clear");
    t = ahb_push(0, ADDR_LOAD, 0);
    t.trans = TRANS_IDLE;
    t = ahb_push(1, ADDR_LOAD, 0);
    t.trans = TRANS_BUSY;
    t = ahb_push(0, ADDR_LOAD, 0);
    t.select = 0;
    t.other_waits = 2;
    t = ahb_push(1, ADDR_LOAD, 0);
    t.select = 0;
    t.trans = TRANS_NONSEQ;
    read_expect(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID with the flag set");
    read_expect(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL with the flag set");
    write_expect(ADDR_FEAT_SHIFT, 32'h3, 0, "FEAT_SHIFT with the flag set");
    read_expect(ADDR_FEAT_SHIFT, 32'h3, 32'hFFFF_FFFF, "FEAT_SHIFT with the flag set");
    t = ahb_push(0, ADDR_LOAD + 17'd4, 0);
    ahb_wait(t);
    expect_lost(1, "after accesses that are not LOAD transfers");
    expect_lost(0, "after the LOAD read that returned it");

    // LOAD writes and a halfword read leave it, and only the word read that returns it clears it
    lost_set_flag("LOAD writes");
    write_expect(ADDR_LOAD, 0, 0, "LOAD write REQ = 0");
    write_expect(ADDR_LOAD, 1, 0, "LOAD write REQ = 1");
    t = ahb_push(0, ADDR_LOAD, 0);
    t.size = 3'd1;
    ahb_wait(t);
    if (!t.error)
      fail("halfword read of LOAD got OKAY");
    t = ahb_push(1, ADDR_LOAD, 1);
    t.size = 3'd0;
    ahb_wait(t);
    if (!t.error)
      fail("byte write of LOAD got OKAY");
    expect_lost(1, "after LOAD writes and a halfword read");
    expect_lost(0, "after the word read that returned it");
    wait_trusted_grant();
    release_grant();

    // rst_n with an empty FIFO leaves the flag as it is, and a set flag collects later losses
    read_expect(ADDR_FEAT_SHIFT, 32'h0, 32'h0, "judge the FIFO empty");
    hclk_phase();
    pulse_engine_reset(2 * clk_period);
    wait_crossing_out();
    expect_lost(0, "rst_n with the FIFO empty, flag clear");
    lost_set_flag("kept set");
    read_expect(ADDR_FEAT_SHIFT, 32'h0, 32'h0, "judge the FIFO empty");
    hclk_phase();
    pulse_engine_reset(2 * clk_period);
    wait_crossing_out();
    expect_lost(1, "rst_n with the FIFO empty, flag set");
    lost_set_flag("two losses");
    lost_set_flag("two losses");
    expect_lost(1, "two resets with losses");
    expect_lost(0, "after two resets with losses");

    // hresetn clears a set flag; the transfer sampled in the first cycle after the pin rises gets ERROR
    lost_set_flag("hresetn");
    hclk_phase();
    avoid_edges();
    hresetn = 0;
    repeat (2) @(posedge hclk);
    #1.0;
    ahb_abort_in_reset = 0;
    avoid_edges();
    hresetn = 1;
    t = ahb_push(0, ADDR_LOAD, 0);
    ahb_wait(t);
    if (!t.error || !t.bus_reset_at_address)
      fail("LOAD read sampled in the first cycle after hresetn rose was performed");
    ahb_abort_in_reset = 1;
    expect_lost(0, "first LOAD read after hresetn");

    // Writes behind a full FIFO
    lost_full_fifo(0, "rst_n behind a full FIFO");
    lost_full_fifo(1, "hresetn behind a full FIFO");

    // The slave's own push of REQ = 1, still waiting: the clk side is held in reset by a slow clk
    request_grant();
    read_expect(ADDR_FEAT_SHIFT, 32'h0, 32'h0, "judge the FIFO empty");
    read_load(load, "before the resend");
    nominal = clk_period;
    @(posedge clk);
    clk_period = SLOW_CLK_PERIOD;
    hclk_phase();
    pulse_engine_reset(2 * clk_period);
    @(posedge hclk);
    while (cross_hclk)
      @(posedge hclk);
    expect_lost(0, "rst_n under the grant with the FIFO empty");
    hclk_phase();
    pulse_engine_reset(2 * clk_period);
    @(posedge clk);
    clk_period = nominal;
    wait_crossing_out();
    read_load(load, "resend waiting at rst_n");
    if (load[2:0] !== 3'b101)
      fail($sformatf("resend waiting at rst_n: LOAD %h, expected LOST and REQ set", load));
    wait_trusted_grant();
    release_grant();
    expect_lost(0, "after the resend case");

    $display("NOTE lost reference: J decisions %0d unchanged, %0d free, %0d set; LOAD reads %0d exact, %0d free; %0d certain drops",
             lost_decisions[0], lost_decisions[1], lost_decisions[2], lost_reads_exact, lost_reads_free, lost_drops_certain);
  endtask

  // rst_n and hresetn together: the skew of the hresetn fall against the rst_n fall, each at its minimum
  // length or longer, with a lost write and the flag set or clear before
  task automatic lost_both_point(real skew, real engine_length, real bus_length, bit preset, bit first_access);
    hnr_ahb_transfer t;
    hnr_ahb_transfer u;
    logic [31:0] load;
    string what;
    what = $sformatf("both resets, hresetn %0.2f ns after rst_n, lengths %0.2f and %0.2f ns", skew, engine_length, bus_length);
    if (preset)
      lost_set_flag(what);
    else
      read_load(load, what);
    @(posedge hclk);
    #0.2;
    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(1, 15)));
    while (!t.done) begin
      @(posedge hclk);
      #0.1;
    end
    #0.2;
    fork
      begin
        if (skew < 0)
          #(-skew);
        pulse_engine_reset(engine_length);
      end
      begin
        if (skew > 0)
          #(skew);
        pulse_bus_reset(bus_length);
      end
    join
    if (first_access) begin
      // the first transfer after the later pin rises
      ahb_abort_in_reset = 0;
      u = ahb_push(0, ADDR_LOAD, 0);
      ahb_wait(u);
      ahb_abort_in_reset = 1;
      if (u.bus_reset_at_address && !u.error)
        fail({what, ": LOAD read sampled in bus reset got OKAY"});
    end
    wait_crossing_out();
    expect_lost(0, what);
    write_expect(ADDR_FEAT_SHIFT, 32'h5, 0, {what, ": write after"});
    read_expect(ADDR_FEAT_SHIFT, 32'h5, 32'hF, {what, ": read after"});
    expect_lost(0, {what, ": no late set"});
  endtask

  task automatic run_lost_both();
    real skew;
    start_up();
    for (int i = 0; i < 44; i++) begin
      skew = -14.0 + 0.73 * i + 0.001 * random_range(0, 300);
      lost_both_point(skew, (i % 4 == 1) ? 3 * hclk_period : 2 * clk_period, (i % 4 == 3) ? 4 * hclk_period : 2 * hclk_period,
                      i % 2 == 0, i % 3 == 0);
    end
    for (int i = 0; i < 4; i++) begin
      // hresetn entirely inside a long rst_n, and rst_n entirely inside a long hresetn
      lost_both_point(2.0 + 3.0 * i, 6 * hclk_period + 4.0, 2 * hclk_period, i % 2 == 0, 1);
      lost_both_point(-(2.0 + 3.0 * i), 2 * clk_period, 8 * hclk_period, i % 2 == 1, 1);
    end
    lost_full_fifo(1, "hresetn behind a full FIFO");
    $display("NOTE lost reference: J decisions %0d unchanged, %0d free, %0d set; LOAD reads %0d exact, %0d free",
             lost_decisions[0], lost_decisions[1], lost_decisions[2], lost_reads_exact, lost_reads_free);
  endtask

  // Random AHB traffic and feature beats with frames disabled, and minimum resets of random kind at random
  // points, some with the clk slowed so that writes pile up in the FIFO. The reference judges every LOAD
  // read, and a read of 0 after a certain loss fails.
  task automatic lost_traffic_burst(int count);
    hnr_ahb_transfer t;
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = random_range(0, 11);
      case (pick)
        0, 1, 2: t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(0, 15)));
        3: t = ahb_push(1, ADDR_CTRL, 32'(random_range(0, 1) * 2));
        4: t = ahb_push(0, ADDR_LOAD, 0);
        5: t = ahb_push(1, ADDR_LOAD, 32'(random_range(0, 1)));
        6, 7: t = ahb_push(1, ADDR_WINDOW + 17'(4 * random_range(0, 12287)), $urandom);
        8: t = ahb_push(0, ADDR_FEAT_SHIFT, 0);
        9: t = ahb_push(0, ADDR_FRAMES, 0);
        10: t = ahb_push(0, ADDR_ID, 0);
        default: begin
          t = ahb_push(0, ADDR_LOAD, 0);
          t.trans = TRANS_IDLE;
        end
      endcase
    end
  endtask

  task automatic run_lost_traffic();
    int kind;
    int iterations;
    bit slow;
    real nominal;
    real skew;
    logic [31:0] load;
    start_up();
    stream_hops(8, 1 << 8, 10);
    nominal = clk_period;
    iterations = 48;
    for (int i = 0; i < iterations; i++) begin
      slow = random_range(0, 3) == 0;
      kind = random_range(0, 9);
      if (slow) begin
        @(posedge clk);
        clk_period = SLOW_CLK_PERIOD;
      end
      lost_traffic_burst(random_range(2, 16));
      repeat (random_range(0, 12)) @(posedge hclk);
      #(0.3 + 0.001 * random_range(0, 4400));
      if (kind < 6) begin
        pulse_engine_reset(2 * clk_period);
      end else if (kind < 8) begin
        pulse_bus_reset(2 * hclk_period);
      end else begin
        skew = 0.001 * random_range(-8000, 8000);
        fork
          begin
            if (skew < 0)
              #(-skew);
            pulse_engine_reset(2 * clk_period);
          end
          begin
            if (skew > 0)
              #(skew);
            pulse_bus_reset(2 * hclk_period);
          end
        join
      end
      if (slow) begin
        @(posedge clk);
        clk_period = nominal;
      end
      while (ahb_queue.size() > 0 || ahb_address_phase != null || ahb_data_phase != null)
        @(posedge hclk);
      wait_crossing_out();
      if (random_range(0, 2) != 0)
        read_load(load, "traffic");
      if (kind < 8 && random_range(0, 3) == 0)
        stream_hops(2, 1 << 8, 10);
    end
    write_expect(ADDR_LOAD, 0, 0, "release at the end");
    read_load(load, "traffic end");
    $display("NOTE lost traffic: J decisions %0d unchanged, %0d free, %0d set; LOAD reads %0d exact, %0d free; %0d certain drops",
             lost_decisions[0], lost_decisions[1], lost_decisions[2], lost_reads_exact, lost_reads_free, lost_drops_certain);
    if (lost_decisions[0] == 0 || lost_decisions[2] == 0 || lost_drops_certain == 0 || lost_reads_exact < 20)
      fail("lost traffic: the resets did not meet every kind of FIFO state");
  endtask


  // Main

  // A failed run ends 20 us after its first error rather than at the watchdog
  initial begin
    wait (errors > 0);
    #20000;
    finish_run();
  end

  // Watchdog
  initial begin
    real watchdog;
    watchdog = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog));
    #(watchdog);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    errors = 0;
    judge = 0;
    bands = BANDS;
    features = FEATURES;
    units = UNITS;
    hop_beats = HOP_BEATS;
    gain_beats = GAIN_BEATS;
    window_words = WINDOW_WORDS;
    sets = SETS;
    rows = ROWS;
    inputs = INPUTS;
    gain_ready_mode = 0;
    gain_ready_percent = 50;
    hops_received = 0;
    hops_checked = 0;
    gain_beats_checked = 0;
    saturated_gains = 0;
    engine_reset_seen = 0;
    feat_accepted = 0;
    ahb_okay_waits_max = 0;
    lower_hold = 0;
    columns = 0;
    frame_limit = 0;
    id_value = ID_BASE;
    engine_release_edges = 0;
    bus_release_edges = 0;
    cross_release_edges = 0;
    rst_n = 1;
    hresetn = 1;
    scan_en = 0;
    scan_in = '0;
    model = new();
    reset_scoreboard();

    ahb_trace = $test$plusargs("ahb_trace");
    lost_trace = $test$plusargs("lost_trace");
    scramble = $test$plusargs("scramble");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("NOTE test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period);

    case (test_name)
      "workload": run_workload();
      "loop": run_loop();
      "saturation": run_saturation();
      "streams": run_streams();
      "ahb": run_ahb();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "lost_write": run_lost_write();
      "lost_both": run_lost_both();
      "lost_traffic": run_lost_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("NOTE %0d hops checked, %0d gain beats (%0d gains at 0x0000 or 0xFFFF), %0d feature beats, longest OKAY wait %0d hclk",
             hops_checked, gain_beats_checked, saturated_gains, feat_accepted, ahb_okay_waits_max);
    if (hops_received != hops_checked + hop_queue.size())
      $display("NOTE %0d complete hops received", hops_received);
    finish_run();
  end

endmodule
