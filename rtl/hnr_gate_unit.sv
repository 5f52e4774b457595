// Gate unit: turns the four sums of each unit into its new state.
// Results from the hub input register collect per column until a unit's last sum arrives; the unit then waits
// until its lane takes it (one column a cycle per lane, lowest first). A unit whose slots span two columns
// completes in the column of its z slot, with the sums that the next column sent at the start of the step.
// Each lane runs r*nh, t, d and z*d over five register stages after the lane register and writes the new state
// into one of four state slots (the group register in an F pass, the band's time state in a T pass). A finished
// step is reported to the sequencer, its q8 outputs go to the activation buffer, a T step's state goes back to
// the time-state banks, and B2-T's unit 0 becomes the band's gain.
module hnr_gate_unit #(
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [COLUMNS-1:0]    capture_valid,
  input  logic [24*COLUMNS-1:0] capture_result,
  input  logic                  step_push,
  input  logic [1:0]            step_slot,
  input  logic [1:0]            step_pass,
  input  logic [5:0]            step_band,
  input  logic                  zero_valid,
  input  logic [1:0]            zero_slot,
  input  logic                  load_valid,
  input  logic [1:0]            load_slot,
  input  logic                  load_half,
  input  logic [255:0]          load_data,
  input  logic [1:0]            wb_slot,
  output logic [511:0]          wb_state,
  output logic                  done_valid,
  output logic [1:0]            done_slot,
  output logic                  act_write,
  output logic [7:0]            act_addr,
  output logic [255:0]          act_data,
  output logic                  bank_write,
  output logic [7:0]            bank_addr,
  output logic [255:0]          bank_data,
  output logic                  gain_push,
  output logic [15:0]           gain_value,
  output logic                  gain_last
);

  localparam int LANES = (COLUMNS / 4 > 2) ? COLUMNS / 4 : 2;
  localparam int SLOTS = 96 / COLUMNS;

  function automatic logic [14:0] gate(input logic signed [17:0] sum);
    logic signed [21:0] value;
    value = 22'sd16384 + 22'(sum) * 22'sd8;
    if (value < 0) begin
      return 15'd0;
    end else if (value > 22'sd32767) begin
      return 15'd32767;
    end
    return value[14:0];
  endfunction

  function automatic logic [7:0] q8(input logic [15:0] value);
    logic signed [8:0] shifted;
    shifted = 9'(($signed({value[15], value}) + 17'sd127 + $signed({16'd0, value[8]})) >>> 8);
    if (shifted > 9'sd127) begin
      return 8'h7f;
    end else if (shifted < -9'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  // state slots
  logic [15:0] state [4][32];

  for (genvar u = 0; u < 32; u++) begin : g_wb
    assign wb_state[16*u +: 16] = state[wb_slot][u];
  end

  // result capture
  // A column with a head (its first slots finish the previous column's last unit) sends that unit's sums as
  // unit 0, and they are kept apart. A column with a tail (its last unit goes on in the next column) completes
  // that unit on its last own sum, z or r.
  logic [1:0]         capture_kind [COLUMNS];
  logic [3:0]         capture_unit [COLUMNS];
  logic signed [17:0] capture_sum [COLUMNS];
  logic [14:0]        capture_gate [COLUMNS];
  logic [COLUMNS-1:0] head_sum;
  logic [COLUMNS-1:0] tail_sum;
  logic [COLUMNS-1:0] arriving;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_capture
    localparam int HEAD = (3 - (c * SLOTS) % 3) % 3;
    localparam int TAIL = ((c + 1) * SLOTS) % 3;
    localparam int TAIL_UNIT = ((c + 1) * SLOTS - 1) / 3 - (c * SLOTS) / 3;

    assign capture_kind[c] = capture_result[24*c+22 +: 2];
    assign capture_unit[c] = capture_result[24*c+18 +: 4];
    assign capture_sum[c] = $signed(capture_result[24*c +: 18]);
    assign capture_gate[c] = gate(capture_sum[c]);
    assign head_sum[c] = (HEAD > 0) && (capture_unit[c] == 4'd0);
    assign tail_sum[c] = (TAIL > 0) && (capture_unit[c] == 4'(TAIL_UNIT));
    assign arriving[c] = capture_valid[c] && (tail_sum[c] ? (capture_kind[c] == 2'(TAIL - 1))
                                                          : (capture_kind[c] == 2'd3 && !head_sum[c]));
  end

  // head sums, kept until the previous column's tail arrives
  logic [14:0]        head_r [COLUMNS];
  logic signed [17:0] head_nx [COLUMNS];
  logic signed [17:0] head_nh [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_head
    if ((c * SLOTS) % 3 == 0) begin : g_none
      assign head_r[c] = '0;
      assign head_nx[c] = '0;
      assign head_nh[c] = '0;
    end else begin : g_kept
      logic [14:0]        kept_r;
      logic signed [17:0] kept_nx;
      logic signed [17:0] kept_nh;

      always_ff @(posedge clk) begin
        if (capture_valid[c] && head_sum[c]) begin
          case (capture_kind[c])
            2'd1: kept_r <= capture_gate[c];
            2'd2: kept_nx <= capture_sum[c];
            2'd3: kept_nh <= capture_sum[c];
            default: ;
          endcase
        end
      end

      assign head_r[c] = kept_r;
      assign head_nx[c] = kept_nx;
      assign head_nh[c] = kept_nh;
    end
  end

  // per-column hold
  logic [14:0]        hold_z [COLUMNS];
  logic [14:0]        hold_r [COLUMNS];
  logic signed [17:0] hold_nx [COLUMNS];
  logic signed [17:0] hold_nh [COLUMNS];
  logic [3:0]         hold_unit [COLUMNS];
  logic [COLUMNS-1:0] pending;
  logic [COLUMNS-1:0] available;
  logic [COLUMNS-1:0] picked;

  assign available = pending | arriving;

  // sums of the unit that a column offers this cycle
  // A tail unit takes the next column's head sums on arrival and copies them into its own hold registers,
  // because the next step's head can overwrite them two cycles later, before a queued tail is taken.
  logic [14:0]        entry_z [COLUMNS];
  logic [14:0]        entry_r [COLUMNS];
  logic signed [17:0] entry_nx [COLUMNS];
  logic signed [17:0] entry_nh [COLUMNS];
  logic [4:0]         entry_unit [COLUMNS];
  logic [COLUMNS-1:0] tail_now;

  // lane pick: lane l takes columns l, l + LANES, ..., lowest first, through a one-hot select
  logic               pick_valid [LANES];
  logic               waiting_below;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      waiting_below = 1'b0;
      for (int b = c % LANES; b < c; b += LANES) begin
        waiting_below = waiting_below || available[b];
      end
      picked[c] = available[c] && !waiting_below;
    end
    for (int l = 0; l < LANES; l++) begin
      pick_valid[l] = 1'b0;
      for (int c = l; c < COLUMNS; c += LANES) begin
        pick_valid[l] = pick_valid[l] || available[c];
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_entry
    localparam int TAIL = ((c + 1) * SLOTS) % 3;
    localparam int NEXT = (c + 1) % COLUMNS;

    if (TAIL == 0) begin : g_whole
      assign tail_now[c] = 1'b0;
      assign entry_z[c] = hold_z[c];
      assign entry_r[c] = hold_r[c];
      assign entry_nx[c] = hold_nx[c];
      assign entry_nh[c] = pending[c] ? hold_nh[c] : capture_sum[c];
    end else begin : g_tail
      // The selects leave out the valid bit and the kind to keep the pick path short. A column that neither
      // arrives nor waits is not picked, and a tail unit arrives only on its last sum.
      logic tail_entry;

      assign tail_now[c] = arriving[c] && tail_sum[c];
      assign tail_entry = !pending[c] && tail_sum[c];
      assign entry_z[c] = (tail_entry && TAIL == 1) ? capture_gate[c] : hold_z[c];
      assign entry_r[c] = !tail_entry ? hold_r[c] : (TAIL == 1) ? head_r[NEXT] : capture_gate[c];
      assign entry_nx[c] = tail_entry ? head_nx[NEXT] : hold_nx[c];
      assign entry_nh[c] = pending[c] ? hold_nh[c] : tail_sum[c] ? head_nh[NEXT] : capture_sum[c];
    end

    assign entry_unit[c] = 5'((c * SLOTS) / 3) + 5'(pending[c] ? hold_unit[c] : capture_unit[c]);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (capture_valid[c] && !head_sum[c]) begin
        case (capture_kind[c])
          2'd0: hold_z[c] <= capture_gate[c];
          2'd1: hold_r[c] <= capture_gate[c];
          2'd2: hold_nx[c] <= capture_sum[c];
          default: begin
            hold_nh[c] <= capture_sum[c];
            hold_unit[c] <= capture_unit[c];
          end
        endcase
      end
      if (tail_now[c]) begin
        hold_r[c] <= entry_r[c];
        hold_nx[c] <= entry_nx[c];
        hold_nh[c] <= entry_nh[c];
        hold_unit[c] <= capture_unit[c];
      end
    end
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= available & ~picked;
    end
  end

  // step descriptors, in issue order
  logic [9:0] step_fifo [4];
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic [5:0] picked_units;
  logic [1:0] picked_now;
  logic       step_pop;

  always_comb begin
    picked_now = '0;
    for (int l = 0; l < LANES; l++) begin
      picked_now = picked_now + {1'b0, pick_valid[l]};
    end
  end

  assign step_pop = (picked_units + {4'd0, picked_now}) == 6'd32;

  always_ff @(posedge clk) begin
    if (step_push) begin
      step_fifo[fifo_write] <= {step_slot, step_pass, step_band};
    end
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      picked_units <= '0;
    end else begin
      fifo_write <= fifo_write + {1'b0, step_push};
      fifo_read <= fifo_read + {1'b0, step_pop};
      fifo_count <= fifo_count + {2'd0, step_push} - {2'd0, step_pop};
      picked_units <= step_pop ? 6'd0 : picked_units + {4'd0, picked_now};
    end
  end

  // lane pipeline
  logic               g0_valid [LANES];
  logic [14:0]        g0_z [LANES];
  logic [14:0]        g0_r [LANES];
  logic signed [17:0] g0_nx [LANES];
  logic signed [17:0] g0_nh [LANES];
  logic [4:0]         g0_unit [LANES];
  logic [9:0]         g0_step [LANES];

  logic               g1_valid [LANES];
  logic [20:0]        g1_low [LANES];
  logic [20:0]        g1_middle [LANES];
  logic signed [20:0] g1_high [LANES];
  logic signed [15:0] g1_h [LANES];
  logic signed [17:0] g1_nx [LANES];
  logic [14:0]        g1_z [LANES];
  logic [4:0]         g1_unit [LANES];
  logic [9:0]         g1_step [LANES];

  logic               g2_valid [LANES];
  logic signed [17:0] g2_rnh [LANES];
  logic signed [24:0] g2_hx [LANES];
  logic signed [16:0] g2_d_high [LANES];
  logic signed [16:0] g2_d_low [LANES];
  logic signed [17:0] g2_nx [LANES];
  logic [14:0]        g2_z [LANES];
  logic [4:0]         g2_unit [LANES];
  logic [9:0]         g2_step [LANES];

  logic               g3_valid [LANES];
  logic signed [15:0] g3_n [LANES];
  logic signed [16:0] g3_d [LANES];
  logic [14:0]        g3_z [LANES];
  logic [4:0]         g3_unit [LANES];
  logic [9:0]         g3_step [LANES];

  logic               g4_valid [LANES];
  logic [20:0]        g4_low [LANES];
  logic [20:0]        g4_middle [LANES];
  logic signed [19:0] g4_high [LANES];
  logic signed [15:0] g4_n [LANES];
  logic [4:0]         g4_unit [LANES];
  logic [9:0]         g4_step [LANES];

  logic               g5_valid [LANES];
  logic signed [16:0] g5_zd [LANES];
  logic signed [15:0] g5_n [LANES];
  logic [4:0]         g5_unit [LANES];
  logic [9:0]         g5_step [LANES];

  logic               g6_valid [LANES];
  logic [15:0]        g6_h [LANES];
  logic [4:0]         g6_unit [LANES];
  logic [9:0]         g6_step [LANES];

  logic [15:0]        new_state [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [14:0]        pick_z;
    logic [14:0]        pick_r;
    logic signed [17:0] pick_nx;
    logic signed [17:0] pick_nh;
    logic [4:0]         pick_unit;
    logic [15:0]        old_state;
    logic signed [17:0] rnh_product;
    logic signed [18:0] p_sum;
    logic               p_high;
    logic signed [16:0] d_linear;
    logic signed [16:0] zd_product;
    logic signed [17:0] h_sum;

    always_comb begin
      pick_z = '0;
      pick_r = '0;
      pick_nx = '0;
      pick_nh = '0;
      pick_unit = '0;
      for (int c = l; c < COLUMNS; c += LANES) begin
        if (picked[c]) begin
          pick_z = pick_z | entry_z[c];
          pick_r = pick_r | entry_r[c];
          pick_nx = pick_nx | entry_nx[c];
          pick_nh = pick_nh | entry_nh[c];
          pick_unit = pick_unit | entry_unit[c];
        end
      end
    end

    // g0: lane register
    always_ff @(posedge clk) begin
      if (rst) begin
        g0_valid[l] <= 1'b0;
      end else begin
        g0_valid[l] <= pick_valid[l];
      end
      g0_z[l] <= pick_z;
      g0_r[l] <= pick_r;
      g0_nx[l] <= pick_nx;
      g0_nh[l] <= pick_nh;
      g0_unit[l] <= pick_unit;
      g0_step[l] <= step_fifo[fifo_read];
    end

    // g1: r * nh in three parts, old state
    // A unit only ever comes through the lane of its column, so each lane reads and writes only its own units.
    always_comb begin
      old_state = '0;
      for (int u = 0; u < 32; u++) begin
        if (((3 * u) / SLOTS) % LANES == l && g0_unit[l] == 5'(u)) begin
          old_state = old_state | state[g0_step[l][9:8]][u];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        g1_valid[l] <= 1'b0;
      end else begin
        g1_valid[l] <= g0_valid[l];
      end
      g1_low[l] <= 21'(g0_r[l]) * 21'(g0_nh[l][5:0]);
      g1_middle[l] <= 21'(g0_r[l]) * 21'(g0_nh[l][11:6]);
      g1_high[l] <= $signed({1'b0, g0_r[l]}) * $signed(g0_nh[l][17:12]);
      g1_h[l] <= old_state;
      g1_nx[l] <= g0_nx[l];
      g1_z[l] <= g0_z[l];
      g1_unit[l] <= g0_unit[l];
      g1_step[l] <= g0_step[l];
    end

    // g2: (r * nh) >>> 15, h - 32 nx
    assign rnh_product = 18'((34'(g1_high[l]) * 34'sd4096 + 34'($signed({1'b0, g1_middle[l]})) * 34'sd64
                               + 34'($signed({1'b0, g1_low[l]}))) >>> 15);

    always_ff @(posedge clk) begin
      if (rst) begin
        g2_valid[l] <= 1'b0;
      end else begin
        g2_valid[l] <= g1_valid[l];
      end
      g2_rnh[l] <= rnh_product;
      g2_hx[l] <= 25'(g1_h[l]) - 25'(g1_nx[l]) * 25'sd32;
      g2_d_high[l] <= 17'(g1_h[l]) - 17'sd32767;
      g2_d_low[l] <= 17'(g1_h[l]) + 17'sd32768;
      g2_nx[l] <= g1_nx[l];
      g2_z[l] <= g1_z[l];
      g2_unit[l] <= g1_unit[l];
      g2_step[l] <= g1_step[l];
    end

    // g3: p, n = t(p), d = h - n
    // d is taken from h - 32 nx - 32 (r nh >>> 15) beside p, so no subtraction follows the clamp.
    assign p_sum = 19'(g2_nx[l]) + 19'(g2_rnh[l]);
    assign p_high = p_sum > 19'sd1023;
    assign d_linear = 17'(26'(g2_hx[l]) - 26'(g2_rnh[l]) * 26'sd32);

    always_ff @(posedge clk) begin
      if (rst) begin
        g3_valid[l] <= 1'b0;
      end else begin
        g3_valid[l] <= g2_valid[l];
      end
      if (p_high) begin
        g3_n[l] <= 16'sd32767;
        g3_d[l] <= g2_d_high[l];
      end else if (p_sum < -19'sd1024) begin
        g3_n[l] <= -16'sd32768;
        g3_d[l] <= g2_d_low[l];
      end else begin
        g3_n[l] <= {p_sum[10:0], 5'd0};
        g3_d[l] <= d_linear;
      end
      g3_z[l] <= g2_z[l];
      g3_unit[l] <= g2_unit[l];
      g3_step[l] <= g2_step[l];
    end

    // g4: z * d in three parts
    always_ff @(posedge clk) begin
      if (rst) begin
        g4_valid[l] <= 1'b0;
      end else begin
        g4_valid[l] <= g3_valid[l];
      end
      g4_low[l] <= 21'(g3_z[l]) * 21'(g3_d[l][5:0]);
      g4_middle[l] <= 21'(g3_z[l]) * 21'(g3_d[l][11:6]);
      g4_high[l] <= $signed({1'b0, g3_z[l]}) * $signed(g3_d[l][16:12]);
      g4_n[l] <= g3_n[l];
      g4_unit[l] <= g3_unit[l];
      g4_step[l] <= g3_step[l];
    end

    // g5: (z * d) >>> 15
    assign zd_product = 17'((33'(g4_high[l]) * 33'sd4096 + 33'($signed({1'b0, g4_middle[l]})) * 33'sd64
                              + 33'($signed({1'b0, g4_low[l]}))) >>> 15);

    always_ff @(posedge clk) begin
      if (rst) begin
        g5_valid[l] <= 1'b0;
      end else begin
        g5_valid[l] <= g4_valid[l];
      end
      g5_zd[l] <= zd_product;
      g5_n[l] <= g4_n[l];
      g5_unit[l] <= g4_unit[l];
      g5_step[l] <= g4_step[l];
    end

    // g6: h' = clamp(n + zd), state write
    assign h_sum = 18'(g5_n[l]) + 18'(g5_zd[l]);

    always_comb begin
      if (h_sum > 18'sd32767) begin
        new_state[l] = 16'h7fff;
      end else if (h_sum < -18'sd32768) begin
        new_state[l] = 16'h8000;
      end else begin
        new_state[l] = h_sum[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        g6_valid[l] <= 1'b0;
      end else begin
        g6_valid[l] <= g5_valid[l];
      end
      g6_h[l] <= new_state[l];
      g6_unit[l] <= g5_unit[l];
      g6_step[l] <= g5_step[l];
    end
  end

  // state slot writes
  always_ff @(posedge clk) begin
    if (zero_valid) begin
      for (int u = 0; u < 32; u++) begin
        state[zero_slot][u] <= '0;
      end
    end
    if (load_valid) begin
      for (int u = 0; u < 16; u++) begin
        state[load_slot][16*load_half + u] <= load_data[16*u +: 16];
      end
    end
    for (int u = 0; u < 32; u++) begin
      if (g5_valid[((3 * u) / SLOTS) % LANES] && g5_unit[((3 * u) / SLOTS) % LANES] == 5'(u)) begin
        state[g5_step[((3 * u) / SLOTS) % LANES][9:8]][u] <= new_state[((3 * u) / SLOTS) % LANES];
      end
    end
  end

  // step completion at the state write
  logic [5:0] written_units;
  logic [1:0] written_now;
  logic       step_written;
  logic [9:0] last_step;

  always_comb begin
    written_now = '0;
    last_step = g5_step[0];
    for (int l = 0; l < LANES; l++) begin
      written_now = written_now + {1'b0, g5_valid[l]};
      if (g5_valid[l]) begin
        last_step = g5_step[l];
      end
    end
  end

  assign step_written = (written_units + {4'd0, written_now}) == 6'd32;

  // time-state write-back
  logic       bank_active;
  logic       bank_half;
  logic [1:0] bank_slot;
  logic       bank_second;
  logic [5:0] bank_band;

  logic       f_done;
  logic [1:0] f_done_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_units <= '0;
      f_done <= 1'b0;
      bank_active <= 1'b0;
      bank_half <= 1'b0;
    end else begin
      written_units <= step_written ? 6'd0 : written_units + {4'd0, written_now};
      f_done <= step_written && !last_step[6];
      if (step_written && last_step[6]) begin
        bank_active <= 1'b1;
        bank_half <= 1'b0;
      end else if (bank_active) begin
        bank_active <= !bank_half;
        bank_half <= 1'b1;
      end
    end
    f_done_slot <= last_step[9:8];
    if (step_written) begin
      bank_slot <= last_step[9:8];
      bank_second <= last_step[7];
      bank_band <= last_step[5:0];
    end
  end

  assign bank_write = bank_active;
  assign bank_addr = {bank_second, bank_band, bank_half};

  for (genvar u = 0; u < 16; u++) begin : g_bank_data
    assign bank_data[16*u +: 16] = state[bank_slot][16*bank_half + u];
  end

  // done: F steps at the state write, T steps after the bank write
  logic t_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_done <= 1'b0;
    end else begin
      t_done <= bank_active && bank_half;
    end
  end

  assign done_valid = f_done || t_done;
  assign done_slot = f_done ? f_done_slot : bank_slot;

  // q8 outputs and gain
  logic [255:0] out_vector;
  logic         out_ready;
  logic         out_second;
  logic [5:0]   out_band;
  logic [5:0]   output_units;
  logic [1:0]   output_now;
  logic         output_complete;

  logic [7:0] output_step;

  always_comb begin
    output_now = '0;
    output_step = g6_step[0][7:0];
    for (int l = 0; l < LANES; l++) begin
      output_now = output_now + {1'b0, g6_valid[l]};
      if (g6_valid[l]) begin
        output_step = g6_step[l][7:0];
      end
    end
  end

  assign output_complete = (output_units + {4'd0, output_now}) == 6'd32;

  always_ff @(posedge clk) begin
    // Each byte is picked by a compare on the unit, not by a variable part-select. Yosys turns a variable
    // part-select on the left into a select at a negative offset, which Verilator reads as zero.
    for (int l = 0; l < LANES; l++) begin
      for (int u = 0; u < 32; u++) begin
        if (g6_valid[l] && g6_unit[l] == 5'(u)) begin
          out_vector[8*u +: 8] <= q8(g6_h[l]);
        end
      end
    end
    if (rst) begin
      output_units <= '0;
      out_ready <= 1'b0;
      gain_push <= 1'b0;
    end else begin
      output_units <= output_complete ? 6'd0 : output_units + {4'd0, output_now};
      out_ready <= output_complete && (output_step[7:6] != 2'd3);
      gain_push <= g6_valid[0] && (g6_unit[0] == 5'd0) && (g6_step[0][7:6] == 2'd3);
    end
    out_second <= output_step[6];
    out_band <= output_step[5:0];
    gain_value <= {~g6_h[0][15], g6_h[0][14:0]};
    gain_last <= g6_step[0][5:0] == 6'd63;
  end

  // pass output region: B1-F and B2-F to A (2), B1-T to B (3)
  assign act_write = out_ready;
  assign act_addr = {1'b1, out_second, out_band};
  assign act_data = out_vector;

  // invariants
  for (genvar c = 0; c < COLUMNS; c++) begin : g_check
    hold_not_overrun: assert property (@(posedge clk) disable iff (rst)
      !(capture_valid[c] && !head_sum[c] && pending[c] && !picked[c]));
    no_arrival_while_queued: assert property (@(posedge clk) disable iff (rst) !(arriving[c] && pending[c]));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check_lane
    slot_not_reloaded: assert property (@(posedge clk) disable iff (rst)
      g5_valid[l] |-> !(zero_valid && zero_slot == g5_step[l][9:8]) && !(load_valid && load_slot == g5_step[l][9:8]));
  end

  step_fifo_room: assert property (@(posedge clk) disable iff (rst) !(step_push && fifo_count == 3'd4));
  step_known_at_pick: assert property (@(posedge clk) disable iff (rst) !(picked != '0 && fifo_count == 3'd0));

endmodule
