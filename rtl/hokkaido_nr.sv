// Hokkaido-NR noise suppressor block
module hokkaido_nr #(
  parameter int COLUMNS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  // feature stream (AXI4-Stream slave, clk)
  input  logic [63:0] feat_tdata,
  input  logic        feat_tvalid,
  input  logic        feat_tlast,
  output logic        feat_tready,
  // gain stream (AXI4-Stream master, clk)
  output logic [31:0] gain_tdata,
  output logic        gain_tvalid,
  output logic        gain_tlast,
  input  logic        gain_tready,
  // AHB-Lite slave (hclk)
  input  logic        ahb_hsel,
  input  logic [16:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int ADDR_BITS = $clog2(16 * 384 / COLUMNS);
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int ARM0_COLUMNS = (COLUMNS + 1) / 2;
  localparam int DOWN_BITS = 12 + ADDR_BITS + 128 + 1 + COLUMN_BITS + 2 + 512;
  localparam int UP_BITS = 25;

  // unused inputs, scan chains stitched in the layout
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in};
  assign scan_out = '0;

  // resets
  logic engine_rst;
  logic bus_rst;
  logic cross_rst_engine;
  logic cross_rst_bus;
  logic both_resets_n;

  assign both_resets_n = rst_n && hresetn;

  hnr_reset_sync u_reset_engine (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out  (engine_rst)
  );

  hnr_reset_sync u_reset_bus (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .rst_out  (bus_rst)
  );

  hnr_reset_sync u_reset_cross_engine (
    .clk      (clk),
    .rst_in_n (both_resets_n),
    .rst_out  (cross_rst_engine)
  );

  hnr_reset_sync u_reset_cross_bus (
    .clk      (hclk),
    .rst_in_n (both_resets_n),
    .rst_out  (cross_rst_bus)
  );

  // engine clock gate
  logic engine_clk;
  logic gate_enable;
  logic cmd_valid;
  logic read_valid;
  logic hop_ready;
  logic awake;
  logic wants_hop;

  assign gate_enable = engine_rst || cross_rst_engine || cmd_valid || read_valid || awake || (hop_ready && wants_hop);

  hnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // feature stream and buffer
  logic [2:0]  hops_waiting;
  logic        ctx_read;
  logic [5:0]  ctx_band;
  logic        ctx_ready;
  logic        ctx_valid;
  logic [63:0] ctx_data;
  logic        hop_done;
  logic [15:0] hop_drops;

  hnr_feat_in u_feat_in (
    .clk          (clk),
    .engine_rst   (engine_rst),
    .feat_tdata   (feat_tdata),
    .feat_tvalid  (feat_tvalid),
    .feat_tlast   (feat_tlast),
    .feat_tready  (feat_tready),
    .hop_ready    (hop_ready),
    .hops_waiting (hops_waiting),
    .ctx_read     (ctx_read),
    .ctx_band     (ctx_band),
    .ctx_ready    (ctx_ready),
    .ctx_valid    (ctx_valid),
    .ctx_data     (ctx_data),
    .hop_done     (hop_done),
    .hop_drops    (hop_drops)
  );

  // gain stream
  logic        gain_push;
  logic [15:0] gain_value;
  logic        gain_last;
  logic [6:0]  gain_space;

  hnr_gain_out u_gain_out (
    .clk         (clk),
    .engine_rst  (engine_rst),
    .gain_push   (gain_push),
    .gain_value  (gain_value),
    .gain_space  (gain_space),
    .gain_tdata  (gain_tdata),
    .gain_tvalid (gain_tvalid),
    .gain_tlast  (gain_tlast),
    .gain_tready (gain_tready)
  );

  // AHB-Lite bridge
  logic [14:0] cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_pop;
  logic [14:0] read_addr;
  logic        read_done;
  logic [31:0] read_data;
  logic        load_grant;

  hnr_ahb_bridge #(
    .COLUMNS (COLUMNS)
  ) u_ahb_bridge (
    .hclk             (hclk),
    .bus_rst          (bus_rst),
    .cross_rst_bus    (cross_rst_bus),
    .clk              (clk),
    .cross_rst_engine (cross_rst_engine),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .cmd_valid        (cmd_valid),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_pop          (cmd_pop),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .read_done        (read_done),
    .read_data        (read_data),
    .load_grant       (load_grant)
  );

  // sequencer
  logic                   step_push;
  logic [1:0]             step_slot;
  logic [1:0]             step_pass;
  logic [5:0]             step_band;
  logic                   zero_valid;
  logic [1:0]             zero_slot;
  logic                   load_valid;
  logic [1:0]             load_slot;
  logic                   load_half;
  logic [1:0]             wb_slot;
  logic                   done_valid;
  logic [1:0]             done_slot;
  logic                   gate_act_write;
  logic [7:0]             gate_act_addr;
  logic [255:0]           gate_act_data;
  logic                   gate_bank_write;
  logic [7:0]             gate_bank_addr;
  logic [255:0]           gate_bank_data;
  logic                   act_ce;
  logic                   act_we;
  logic [7:0]             act_addr;
  logic [255:0]           act_wdata;
  logic [255:0]           act_rdata;
  logic                   bank_ce;
  logic                   bank_we;
  logic [7:0]             bank_addr;
  logic [255:0]           bank_wdata;
  logic [255:0]           bank_rdata;
  logic                   beat_valid;
  logic                   beat_first;
  logic                   beat_last;
  logic [1:0]             beat_kind;
  logic [3:0]             beat_unit;
  logic                   beat_use_h;
  logic                   beat_h_half;
  logic                   beat_h_buffer;
  logic [ADDR_BITS-1:0]   word_addr;
  logic [127:0]           beat_data;
  logic                   write_valid;
  logic [COLUMN_BITS-1:0] write_column;
  logic                   wb_valid;
  logic                   wb_buffer;
  logic [511:0]           wb_state;

  hnr_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clk             (engine_clk),
    .rst             (engine_rst),
    .cross_rst       (cross_rst_engine),
    .cmd_valid       (cmd_valid),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_pop         (cmd_pop),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_done       (read_done),
    .read_data       (read_data),
    .load_grant      (load_grant),
    .hop_ready       (hop_ready),
    .hops_waiting    (hops_waiting),
    .ctx_read        (ctx_read),
    .ctx_band        (ctx_band),
    .ctx_ready       (ctx_ready),
    .ctx_valid       (ctx_valid),
    .ctx_data        (ctx_data),
    .hop_done        (hop_done),
    .hop_drops       (hop_drops),
    .gain_space      (gain_space),
    .gain_push       (gain_push),
    .gain_last       (gain_last),
    .step_push       (step_push),
    .step_slot       (step_slot),
    .step_pass       (step_pass),
    .step_band       (step_band),
    .zero_valid      (zero_valid),
    .zero_slot       (zero_slot),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_half       (load_half),
    .wb_slot         (wb_slot),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .gate_act_write  (gate_act_write),
    .gate_act_addr   (gate_act_addr),
    .gate_act_data   (gate_act_data),
    .gate_bank_write (gate_bank_write),
    .gate_bank_addr  (gate_bank_addr),
    .gate_bank_data  (gate_bank_data),
    .act_ce          (act_ce),
    .act_we          (act_we),
    .act_addr        (act_addr),
    .act_wdata       (act_wdata),
    .act_rdata       (act_rdata),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_kind       (beat_kind),
    .beat_unit       (beat_unit),
    .beat_use_h      (beat_use_h),
    .beat_h_half     (beat_h_half),
    .beat_h_buffer   (beat_h_buffer),
    .word_addr       (word_addr),
    .beat_data       (beat_data),
    .write_valid     (write_valid),
    .write_column    (write_column),
    .wb_valid        (wb_valid),
    .wb_buffer       (wb_buffer),
    .awake           (awake),
    .wants_hop       (wants_hop)
  );

  // activation buffer and time-state banks
  hnr_act_buf u_act_buf (
    .clk   (engine_clk),
    .ce    (act_ce),
    .we    (act_we),
    .addr  (act_addr),
    .wdata (act_wdata),
    .rdata (act_rdata)
  );

  hnr_state_banks u_state_banks (
    .clk   (engine_clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // broadcast, issue control and write-back: launch, arm station, column input
  logic [DOWN_BITS-1:0] down_launch_d;
  logic [DOWN_BITS-1:0] down_launch_q;

  assign down_launch_d = {beat_valid, beat_first, beat_last, beat_kind, beat_unit, beat_use_h, beat_h_half,
                          beat_h_buffer, word_addr, beat_data, write_valid, write_column, wb_valid, wb_buffer,
                          wb_state};

  hnr_pipe #(
    .WIDTH (DOWN_BITS)
  ) u_down_launch (
    .clk (engine_clk),
    .d   (down_launch_d),
    .q   (down_launch_q)
  );

  logic [DOWN_BITS-1:0]       down_arm [2];
  logic [UP_BITS*COLUMNS-1:0] up_columns;
  logic [UP_BITS*COLUMNS-1:0] up_arms;
  logic [UP_BITS*COLUMNS-1:0] up_capture;

  // arm stations at the arm mouths, down and up
  for (genvar a = 0; a < 2; a++) begin : g_arm
    localparam int FIRST = (a == 0) ? 0 : ARM0_COLUMNS;
    localparam int COUNT = (a == 0) ? ARM0_COLUMNS : COLUMNS - ARM0_COLUMNS;

    hnr_pipe #(
      .WIDTH (DOWN_BITS)
    ) u_down_station (
      .clk (engine_clk),
      .d   (down_launch_q),
      .q   (down_arm[a])
    );

    hnr_pipe #(
      .WIDTH (UP_BITS * COUNT)
    ) u_up_station (
      .clk (engine_clk),
      .d   (up_columns[UP_BITS*FIRST +: UP_BITS*COUNT]),
      .q   (up_arms[UP_BITS*FIRST +: UP_BITS*COUNT])
    );
  end

  // hub input register
  hnr_pipe #(
    .WIDTH (UP_BITS * COLUMNS)
  ) u_up_capture (
    .clk (engine_clk),
    .d   (up_arms),
    .q   (up_capture)
  );

  // MAC columns
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int ARM = (c < ARM0_COLUMNS) ? 0 : 1;

    logic                   col_beat_valid;
    logic                   col_beat_first;
    logic                   col_beat_last;
    logic [1:0]             col_beat_kind;
    logic [3:0]             col_beat_unit;
    logic                   col_beat_use_h;
    logic                   col_beat_h_half;
    logic                   col_beat_h_buffer;
    logic [ADDR_BITS-1:0]   col_word_addr;
    logic [127:0]           col_beat_data;
    logic                   col_write_valid;
    logic [COLUMN_BITS-1:0] col_write_column;
    logic                   col_wb_valid;
    logic                   col_wb_buffer;
    logic [511:0]           col_wb_state;

    assign {col_beat_valid, col_beat_first, col_beat_last, col_beat_kind, col_beat_unit, col_beat_use_h,
            col_beat_h_half, col_beat_h_buffer, col_word_addr, col_beat_data, col_write_valid, col_write_column,
            col_wb_valid, col_wb_buffer, col_wb_state} = down_arm[ARM];

    hnr_mac_column #(
      .COLUMNS (COLUMNS),
      .INDEX   (c)
    ) u_column (
      .clk           (engine_clk),
      .rst           (engine_rst),
      .beat_valid    (col_beat_valid),
      .beat_first    (col_beat_first),
      .beat_last     (col_beat_last),
      .beat_kind     (col_beat_kind),
      .beat_unit     (col_beat_unit),
      .beat_use_h    (col_beat_use_h),
      .beat_h_half   (col_beat_h_half),
      .beat_h_buffer (col_beat_h_buffer),
      .word_addr     (col_word_addr),
      .beat_data     (col_beat_data),
      .write_valid   (col_write_valid),
      .write_column  (col_write_column),
      .wb_valid      (col_wb_valid),
      .wb_buffer     (col_wb_buffer),
      .wb_state      (col_wb_state),
      .result_valid  (up_columns[UP_BITS*c + 24]),
      .result        (up_columns[UP_BITS*c +: 24])
    );
  end

  // gate unit
  logic [COLUMNS-1:0]    capture_valid;
  logic [24*COLUMNS-1:0] capture_result;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_capture
    assign capture_valid[c] = up_capture[UP_BITS*c + 24];
    assign capture_result[24*c +: 24] = up_capture[UP_BITS*c +: 24];
  end

  hnr_gate_unit #(
    .COLUMNS (COLUMNS)
  ) u_gate_unit (
    .clk            (engine_clk),
    .rst            (engine_rst),
    .capture_valid  (capture_valid),
    .capture_result (capture_result),
    .step_push      (step_push),
    .step_slot      (step_slot),
    .step_pass      (step_pass),
    .step_band      (step_band),
    .zero_valid     (zero_valid),
    .zero_slot      (zero_slot),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_half      (load_half),
    .load_data      (bank_rdata),
    .wb_slot        (wb_slot),
    .wb_state       (wb_state),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .act_write      (gate_act_write),
    .act_addr       (gate_act_addr),
    .act_data       (gate_act_data),
    .bank_write     (gate_bank_write),
    .bank_addr      (gate_bank_addr),
    .bank_data      (gate_bank_data),
    .gain_push      (gain_push),
    .gain_value     (gain_value),
    .gain_last      (gain_last)
  );

endmodule
