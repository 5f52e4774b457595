// Range of the context builder's band counter, on the pass sequencer with every input free
module band_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         cross_rst,
  input  logic         cmd_valid,
  input  logic [14:0]  cmd_addr,
  input  logic [31:0]  cmd_data,
  input  logic         read_valid,
  input  logic [14:0]  read_addr,
  input  logic         hop_ready,
  input  logic [2:0]   hops_waiting,
  input  logic         ctx_ready,
  input  logic         ctx_valid,
  input  logic [63:0]  ctx_data,
  input  logic [15:0]  hop_drops,
  input  logic [6:0]   gain_space,
  input  logic         gain_push,
  input  logic         gain_last,
  input  logic         done_valid,
  input  logic [1:0]   done_slot,
  input  logic         gate_act_write,
  input  logic [7:0]   gate_act_addr,
  input  logic [255:0] gate_act_data,
  input  logic         gate_bank_write,
  input  logic [7:0]   gate_bank_addr,
  input  logic [255:0] gate_bank_data,
  input  logic [255:0] act_rdata
);

  localparam logic [1:0] BUILD_IDLE = 2'd0;
  localparam logic [1:0] BUILD_REQUEST = 2'd1;
  localparam logic [1:0] BUILD_WAIT = 2'd2;
  localparam logic [1:0] BUILD_WRITE = 2'd3;

  logic [6:0] build_band;
  logic [1:0] build_state;

  hnr_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .cross_rst       (cross_rst),
    .cmd_valid       (cmd_valid),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_pop         (),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_done       (),
    .read_data       (),
    .load_grant      (),
    .hop_ready       (hop_ready),
    .hops_waiting    (hops_waiting),
    .ctx_read        (),
    .ctx_band        (),
    .ctx_ready       (ctx_ready),
    .ctx_valid       (ctx_valid),
    .ctx_data        (ctx_data),
    .hop_done        (),
    .hop_drops       (hop_drops),
    .gain_space      (gain_space),
    .gain_push       (gain_push),
    .gain_last       (gain_last),
    .step_push       (),
    .step_slot       (),
    .step_pass       (),
    .step_band       (),
    .zero_valid      (),
    .zero_slot       (),
    .load_valid      (),
    .load_slot       (),
    .load_half       (),
    .wb_slot         (),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .gate_act_write  (gate_act_write),
    .gate_act_addr   (gate_act_addr),
    .gate_act_data   (gate_act_data),
    .gate_bank_write (gate_bank_write),
    .gate_bank_addr  (gate_bank_addr),
    .gate_bank_data  (gate_bank_data),
    .act_ce          (),
    .act_we          (),
    .act_addr        (),
    .act_wdata       (),
    .act_rdata       (act_rdata),
    .bank_ce         (),
    .bank_we         (),
    .bank_addr       (),
    .bank_wdata      (),
    .beat_valid      (),
    .beat_first      (),
    .beat_last       (),
    .beat_kind       (),
    .beat_unit       (),
    .beat_use_h      (),
    .beat_h_half     (),
    .beat_h_buffer   (),
    .word_addr       (),
    .beat_data       (),
    .write_valid     (),
    .write_column    (),
    .wb_valid        (),
    .wb_buffer       (),
    .awake           (),
    .wants_hop       (),

    // internal, made ports by the proof script
    .build_band      (build_band),
    .build_state     (build_state)
  );

  // power-up reset
  // The engine reset lasts at least two clk edges. The first moves the builder to idle and the second clears
  // the counter, so the checks start after the second. Later resets are free and may last one cycle.
  logic [1:0] reset_edges = 2'd0;
  logic       checking;

  assign checking = reset_edges == 2'd2;

  always_ff @(posedge clk) begin
    if (!checking) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (!checking) begin
      assume (rst);
    end
  end

  // previous cycle
  logic       rst_last;
  logic [1:0] state_last;
  logic [6:0] band_last;

  always_ff @(posedge clk) begin
    rst_last <= rst;
    state_last <= build_state;
    band_last <= build_band;
  end

  // counter range by builder state
  // The end test reads build_band != 66. With bit 5 forced to 0 it differs only at 98, which the range excludes.
  logic [6:0] band_without_bit5;

  assign band_without_bit5 = {build_band[6], 1'b0, build_band[4:0]};

  always_comb begin
    if (checking) begin
      band_at_most_66: assert (build_band <= 7'd66);
      band_end_test_ignores_bit5: assert ((build_band != 7'd66) == (band_without_bit5 != 7'd66));
    end
    if (checking && (build_state == BUILD_REQUEST || build_state == BUILD_WAIT)) begin
      band_reading_at_most_63: assert (build_band <= 7'd63);
    end
    if (checking && build_state == BUILD_WRITE) begin
      band_writing_from_3_to_66: assert (build_band >= 7'd3 && build_band <= 7'd66);
    end
    if (checking && build_state == BUILD_IDLE && !rst_last) begin
      band_idle_0_or_66: assert (build_band == 7'd0 || build_band == 7'd66);
    end
  end

  // reachability
  always_comb begin
    if (checking && !rst_last) begin
      seen_increment: cover (state_last != BUILD_IDLE && build_band == band_last + 7'd1);
      seen_zero_band: cover (state_last == BUILD_WRITE && band_last == 7'd63 && build_band == 7'd64);
      seen_band_66: cover (build_state == BUILD_WRITE && build_band == 7'd66);
      seen_end_of_build: cover (state_last == BUILD_WRITE && band_last == 7'd66 && build_state == BUILD_IDLE);
    end
  end

endmodule
