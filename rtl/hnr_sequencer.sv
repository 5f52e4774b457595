// Pass sequencer: frame and step schedule, issue, engine registers and the hub's memory ports.
// A frame is four passes of 64 steps. While one step issues, the next is prepared: its state slot is
// zeroed or loaded from the time-state banks, its x is read from the activation buffer and its old state
// goes out on the write-back. It starts in the cycle after the current step's last beat once its state
// slot is free. The context builder turns the oldest waiting hop into the 64 B1-F inputs of a context
// region while earlier frames run. Register and weight writes and register reads come from the bridge.
module hnr_sequencer #(
  parameter int COLUMNS = 8,
  parameter int ADDR_BITS = $clog2(16 * 384 / COLUMNS),
  parameter int COLUMN_BITS = $clog2(COLUMNS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cross_rst,

  // bus bridge
  input  logic                   cmd_valid,
  input  logic [14:0]            cmd_addr,
  input  logic [31:0]            cmd_data,
  output logic                   cmd_pop,
  input  logic                   read_valid,
  input  logic [14:0]            read_addr,
  output logic                   read_done,
  output logic [31:0]            read_data,
  output logic                   load_grant,

  // feature buffer
  input  logic                   hop_ready,
  input  logic [2:0]             hops_waiting,
  output logic                   ctx_read,
  output logic [5:0]             ctx_band,
  input  logic                   ctx_ready,
  input  logic                   ctx_valid,
  input  logic [63:0]            ctx_data,
  output logic                   hop_done,
  input  logic [15:0]            hop_drops,

  // gain FIFO
  input  logic [6:0]             gain_space,
  input  logic                   gain_push,
  input  logic                   gain_last,

  // gate unit
  output logic                   step_push,
  output logic [1:0]             step_slot,
  output logic [1:0]             step_pass,
  output logic [5:0]             step_band,
  output logic                   zero_valid,
  output logic [1:0]             zero_slot,
  output logic                   load_valid,
  output logic [1:0]             load_slot,
  output logic                   load_half,
  output logic [1:0]             wb_slot,
  input  logic                   done_valid,
  input  logic [1:0]             done_slot,
  input  logic                   gate_act_write,
  input  logic [7:0]             gate_act_addr,
  input  logic [255:0]           gate_act_data,
  input  logic                   gate_bank_write,
  input  logic [7:0]             gate_bank_addr,
  input  logic [255:0]           gate_bank_data,

  // activation buffer
  output logic                   act_ce,
  output logic                   act_we,
  output logic [7:0]             act_addr,
  output logic [255:0]           act_wdata,
  input  logic [255:0]           act_rdata,

  // time-state banks
  output logic                   bank_ce,
  output logic                   bank_we,
  output logic [7:0]             bank_addr,
  output logic [255:0]           bank_wdata,

  // issue control, into the launch register
  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic [1:0]             beat_kind,
  output logic [3:0]             beat_unit,
  output logic                   beat_use_h,
  output logic                   beat_h_half,
  output logic                   beat_h_buffer,
  output logic [ADDR_BITS-1:0]   word_addr,
  output logic [127:0]           beat_data,
  output logic                   write_valid,
  output logic [COLUMN_BITS-1:0] write_column,
  output logic                   wb_valid,
  output logic                   wb_buffer,

  // clock gate
  output logic                   awake,
  output logic                   wants_hop
);

  localparam int STEP = 384 / COLUMNS;
  localparam int SLOTS = 96 / COLUMNS;
  localparam int BEAT_BITS = $clog2(STEP);

  // engine registers

  logic        ctrl_enable;
  logic        ctrl_one_group;
  logic [3:0]  feat_shift;
  logic        load_req;
  logic [31:0] frames;
  logic [31:0] frame_cycles;
  logic [31:0] frame_timer;
  logic        frame_active;
  logic        clearing;
  logic [7:0]  clear_addr;
  logic        issuing;
  logic        next_valid;
  logic [3:0]  busy;
  logic        array_idle;

  // weight writes wait for an idle array, one in flight
  logic        weight_cmd;
  logic        weight_upper;
  logic [31:0] weight_low;
  logic        weight_stage1;
  logic [3:0]  weight_set;
  logic [6:0]  weight_row;
  logic [1:0]  weight_beat;
  logic        weight_stage2;
  logic [COLUMN_BITS-1:0] weight_column;
  logic [6:0]  weight_slot;

  assign array_idle = !issuing && !next_valid && !frame_active && (busy == 4'd0);
  assign weight_cmd = cmd_addr[14];
  assign weight_upper = weight_cmd && cmd_addr[0];
  assign cmd_pop = cmd_valid && (!weight_upper || (array_idle && !weight_stage1 && !weight_stage2));

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_one_group <= 1'b0;
      feat_shift <= '0;
    end else if (cmd_pop && cmd_addr == 15'd1) begin
      ctrl_enable <= cmd_data[0];
      ctrl_one_group <= cmd_data[1];
    end else if (cmd_pop && cmd_addr == 15'd2) begin
      feat_shift <= cmd_data[3:0];
    end
    if (cross_rst) begin
      load_req <= 1'b0;
    end else if (cmd_pop && cmd_addr == 15'd3) begin
      load_req <= cmd_data[0];
    end
  end

  // weight word place
  // The set is index / 768 and the row kind * 32 + unit. The macro word is written with the upper half.
  assign weight_slot = 7'(3 * 32'(weight_row[4:0]) + 32'(weight_row[6:5]));

  always_ff @(posedge clk) begin
    if (cmd_pop && weight_cmd && !cmd_addr[0]) begin
      weight_low <= cmd_data;
    end
    if (rst) begin
      weight_stage1 <= 1'b0;
      weight_stage2 <= 1'b0;
    end else begin
      weight_stage1 <= cmd_pop && weight_upper;
      weight_stage2 <= weight_stage1;
    end
    if (cmd_pop && weight_upper) begin
      weight_set <= 4'(cmd_addr[13:8] / 6'd3);
      weight_row <= {2'(cmd_addr[13:8] % 6'd3), cmd_addr[7:3]};
      weight_beat <= cmd_addr[2:1];
    end
    weight_column <= COLUMN_BITS'(32'(weight_slot) / SLOTS);
  end

  // register reads
  always_ff @(posedge clk) begin
    if (cross_rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid && !read_done;
    end
    if (cross_rst) begin
      read_data <= '0;
    end else if (read_valid && !read_done) begin
      case (read_addr)
        15'd1: read_data <= {30'd0, ctrl_one_group, ctrl_enable};
        15'd2: read_data <= {28'd0, feat_shift};
        15'd4: read_data <= {25'd0, hops_waiting, 1'b0, load_grant, clearing, frame_active};
        15'd5: read_data <= frames;
        15'd6: read_data <= frame_cycles;
        15'd7: read_data <= {16'd0, hop_drops};
        default: read_data <= '0;
      endcase
    end
  end

  // state clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      clearing <= clear_addr != 8'd255;
    end
  end

  // load grant
  always_ff @(posedge clk) begin
    if (cross_rst || rst) begin
      load_grant <= 1'b0;
    end else begin
      load_grant <= load_req && array_idle && !clearing;
    end
  end

  // context build

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_REQUEST,
    BUILD_WAIT,
    BUILD_WRITE
  } build_state_t;

  build_state_t build_state;
  logic [6:0]   build_band;
  logic [31:0]  window [8];
  logic [3:0]   build_shift;
  logic         build_region;
  logic         frame_region;
  logic [1:0]   ctx_full;
  logic         ctx_granted;
  logic         ctx_release;
  logic [31:0]  converted;

  function automatic logic [7:0] convert(input logic [15:0] feature, input logic [3:0] shift);
    logic signed [15:0] shifted;
    shifted = $signed(feature) >>> shift;
    if (shifted > 16'sd127) begin
      return 8'h7f;
    end else if (shifted < -16'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  for (genvar j = 0; j < 4; j++) begin : g_convert
    assign converted[8*j +: 8] = convert(ctx_data[16*j +: 16], build_shift);
  end

  assign ctx_read = (build_state == BUILD_REQUEST) && ctx_ready && hop_ready;
  assign ctx_band = build_band[5:0];
  assign wants_hop = (build_state == BUILD_IDLE) && !ctx_full[build_region];

  always_ff @(posedge clk) begin
    if (rst) begin
      build_state <= BUILD_IDLE;
      build_region <= 1'b0;
      ctx_full <= '0;
      hop_done <= 1'b0;
    end else begin
      hop_done <= build_state == BUILD_WAIT && ctx_valid && build_band == 7'd63;
      case (build_state)
        BUILD_IDLE: begin
          if (hop_ready && !ctx_full[build_region]) begin
            build_state <= BUILD_REQUEST;
          end
        end
        BUILD_REQUEST: begin
          if (ctx_read) begin
            build_state <= BUILD_WAIT;
          end
        end
        BUILD_WAIT: begin
          if (ctx_valid) begin
            build_state <= (build_band >= 7'd3) ? BUILD_WRITE : BUILD_REQUEST;
          end
        end
        default: begin
          if (ctx_granted) begin
            if (build_band == 7'd66) begin
              build_state <= BUILD_IDLE;
              build_region <= !build_region;
            end else if (build_band < 7'd63) begin
              build_state <= BUILD_REQUEST;
            end
          end
        end
      endcase
      if (ctx_granted && build_band == 7'd66) begin
        ctx_full[build_region] <= 1'b1;
      end
      if (ctx_release) begin
        ctx_full[frame_region] <= 1'b0;
      end
    end
  end

  // window of eight converted bands
  // The x of band b is written once band b + 3 is in. Three zero bands follow band 63.
  logic build_shift_in;
  logic build_zero_in;

  assign build_shift_in = build_state == BUILD_WAIT && ctx_valid;
  assign build_zero_in = ctx_granted && build_band >= 7'd63 && build_band != 7'd66;

  always_ff @(posedge clk) begin
    if (build_state == BUILD_IDLE) begin
      build_band <= '0;
      build_shift <= feat_shift;
      for (int k = 0; k < 8; k++) begin
        window[k] <= '0;
      end
    end else begin
      if (build_shift_in || build_zero_in) begin
        for (int k = 0; k < 7; k++) begin
          window[k] <= window[k+1];
        end
        window[7] <= build_shift_in ? converted : 32'd0;
      end
      if ((build_shift_in && build_band < 7'd3) || (ctx_granted && build_band != 7'd66)) begin
        build_band <= build_band + 7'd1;
      end
    end
  end

  // step schedule

  // next step
  logic [1:0]           next_pass;
  logic [5:0]           next_index;
  logic [5:0]           next_band;
  logic [1:0]           next_slot;
  logic [1:0]           next_region;
  logic [ADDR_BITS-1:0] next_word;
  logic                 next_buffer;
  logic                 prepared;
  logic                 x_loaded;
  logic                 x_pending;
  logic                 wb_sent;
  logic [1:0]           fetch_count;
  logic                 fetch_pending;
  logic                 fetch_half;
  logic                 frame_one_group;

  // current step
  logic [BEAT_BITS-1:0] beat;
  logic [1:0]           beat_pos;
  logic [1:0]           slot_kind;
  logic [3:0]           slot_unit;
  logic [ADDR_BITS-1:0] word;
  logic                 cur_buffer;
  logic [255:0]         x_current;
  logic [6:0]           gains_in_flight;

  // successor of the next step
  logic                 commit;
  logic [1:0]           new_pass;
  logic [5:0]           new_index;
  logic                 new_one_group;
  logic [5:0]           new_band;
  logic [1:0]           new_group;

  logic [3:0]           busy_now;
  logic                 slot_free;
  logic                 start;
  logic                 zero_fire;
  logic                 fetch_fire;
  logic                 x_fire;
  logic                 wb_fire;
  logic                 gain_room;
  logic                 gate_room;
  logic [2:0]           steps_in_gate;

  assign busy_now = done_valid ? (busy & ~(4'd1 << done_slot)) : busy;
  assign slot_free = !busy_now[next_slot];

  assign gain_room = (next_pass != 2'd3) || (gain_space > gains_in_flight);
  assign gate_room = steps_in_gate != 3'd4;

  assign zero_fire = next_valid && !prepared && !next_pass[0] && slot_free;
  assign fetch_fire = next_valid && !prepared && next_pass[0] && slot_free && (fetch_count != 2'd2)
                      && !clearing && !gate_bank_write;
  assign x_fire = next_valid && !x_loaded && !x_pending && !gate_act_write
                  && (!issuing || beat >= BEAT_BITS'(STEP - 4));
  assign wb_fire = next_valid && prepared && slot_free && !wb_sent;
  assign start = next_valid && prepared && slot_free && x_loaded && !issuing && gain_room && gate_room;

  assign commit = !next_valid && !frame_active && ctrl_enable && !load_req && !clearing && ctx_full[frame_region]
                  && !weight_stage1 && !weight_stage2;

  // band, group and fresh state of the step after the one that starts, or of a new frame's first step
  always_comb begin
    if (commit) begin
      new_pass = 2'd0;
      new_index = 6'd0;
      new_one_group = ctrl_one_group;
    end else if (next_index == 6'd63) begin
      new_pass = next_pass + 2'd1;
      new_index = 6'd0;
      new_one_group = frame_one_group;
    end else begin
      new_pass = next_pass;
      new_index = next_index + 6'd1;
      new_one_group = frame_one_group;
    end
    if (new_pass[0] || new_one_group) begin
      new_band = new_index;
    end else begin
      new_band = {new_index[1:0], new_index[5:2]};
    end
    new_group = new_band[5:4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      frame_active <= 1'b0;
      frame_region <= 1'b0;
      frame_one_group <= 1'b0;
      next_buffer <= 1'b0;
    end else begin
      if (commit) begin
        frame_active <= 1'b1;
        frame_one_group <= ctrl_one_group;
      end else if (gain_push && gain_last) begin
        frame_active <= 1'b0;
      end
      if (commit || (start && !(next_pass == 2'd3 && next_index == 6'd63))) begin
        next_valid <= 1'b1;
      end else if (start) begin
        next_valid <= 1'b0;
      end
      if (start && next_pass == 2'd0 && next_index == 6'd63) begin
        frame_region <= !frame_region;
      end
      if (start) begin
        next_buffer <= !next_buffer;
      end
    end
    // A weight write borrows next_word and x_current, which hold nothing while the array is idle.
    if (weight_stage1) begin
      next_word <= ADDR_BITS'(32'(weight_set) * STEP + 4 * (32'(weight_slot) % SLOTS) + 32'(weight_beat));
    end
    if (commit || start) begin
      next_pass <= new_pass;
      next_index <= new_index;
      next_band <= new_band;
      next_slot <= new_pass[0] ? new_band[1:0] : new_group;
      next_word <= ADDR_BITS'(32'({new_pass, new_group}) * STEP);
      case (new_pass)
        2'd0: next_region <= {1'b0, frame_region};
        2'd2: next_region <= 2'd3;
        default: next_region <= 2'd2;
      endcase
    end
  end

  assign ctx_release = start && next_pass == 2'd0 && next_index == 6'd63;

  // preparation of the next step
  always_ff @(posedge clk) begin
    if (rst || commit || start) begin
      prepared <= !rst && !new_pass[0] && (new_band[3:0] != 4'd0);
      x_loaded <= 1'b0;
      x_pending <= 1'b0;
      wb_sent <= 1'b0;
      fetch_count <= '0;
      fetch_pending <= 1'b0;
    end else begin
      if (zero_fire || (fetch_pending && fetch_half)) begin
        prepared <= 1'b1;
      end
      x_pending <= x_fire;
      if (x_pending) begin
        x_loaded <= 1'b1;
      end
      if (wb_fire) begin
        wb_sent <= 1'b1;
      end
      fetch_pending <= fetch_fire;
      if (fetch_fire) begin
        fetch_count <= fetch_count + 2'd1;
      end
    end
    if (fetch_fire) begin
      fetch_half <= fetch_count[0];
    end
    if (x_pending) begin
      x_current <= act_rdata;
    end else if (cmd_pop && weight_upper) begin
      x_current[63:0] <= {cmd_data, weight_low};
    end
  end

  assign zero_valid = zero_fire;
  assign zero_slot = next_slot;
  assign load_valid = fetch_pending;
  assign load_slot = next_slot;
  assign load_half = fetch_half;
  assign wb_slot = next_slot;
  assign wb_valid = wb_fire;
  assign wb_buffer = next_buffer;

  assign step_push = start;
  assign step_slot = next_slot;
  assign step_pass = next_pass;
  assign step_band = next_band;

  // counts of steps and gains in flight, both outcomes ahead of the start decision
  logic [6:0] gains_in_flight_up;
  logic [6:0] gains_in_flight_down;
  logic [2:0] steps_in_gate_up;
  logic [2:0] steps_in_gate_down;

  assign gains_in_flight_down = gains_in_flight - 7'(gain_push);
  assign gains_in_flight_up = gains_in_flight + 7'(!gain_push);
  assign steps_in_gate_down = steps_in_gate - 3'(done_valid);
  assign steps_in_gate_up = steps_in_gate + 3'(!done_valid);

  // beats of the current step
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      busy <= '0;
      gains_in_flight <= '0;
      steps_in_gate <= '0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
      end else if (beat == BEAT_BITS'(STEP - 1)) begin
        issuing <= 1'b0;
      end
      busy <= busy_now | (start ? 4'(1) << next_slot : 4'd0);
      gains_in_flight <= (start && next_pass == 2'd3) ? gains_in_flight_up : gains_in_flight_down;
      steps_in_gate <= start ? steps_in_gate_up : steps_in_gate_down;
    end
    if (start) begin
      beat <= BEAT_BITS'(1);
      beat_pos <= 2'd1;
      slot_kind <= 2'd0;
      slot_unit <= 4'd0;
      word <= next_word + ADDR_BITS'(1);
      cur_buffer <= next_buffer;
    end else if (issuing) begin
      beat <= beat + BEAT_BITS'(1);
      beat_pos <= beat_pos + 2'd1;
      word <= word + ADDR_BITS'(1);
      if (beat_pos == 2'd3) begin
        if (slot_kind == 2'd2) begin
          slot_kind <= 2'd0;
          slot_unit <= slot_unit + 4'd1;
        end else begin
          slot_kind <= slot_kind + 2'd1;
        end
      end
    end
  end

  // issue control
  logic [1:0] issue_pos;
  logic [1:0] issue_kind;

  // Outside a step the fields are those of beat 0, so that only beat_valid waits for the start decision.
  always_comb begin
    beat_valid = start || issuing;
    issue_pos = issuing ? beat_pos : 2'd0;
    issue_kind = issuing ? slot_kind : 2'd0;
    beat_unit = issuing ? slot_unit : 4'd0;
    beat_h_buffer = issuing ? cur_buffer : next_buffer;
    if (issue_kind == 2'd2) begin
      beat_first = !issue_pos[0];
      beat_last = issue_pos[0];
      beat_kind = {1'b1, issue_pos[1]};
    end else begin
      beat_first = issue_pos == 2'd0;
      beat_last = issue_pos == 2'd3;
      beat_kind = issue_kind;
    end
    beat_use_h = issue_pos[1];
    beat_h_half = issue_pos[0];
    word_addr = issuing ? word : next_word;
    beat_data = issue_pos[0] ? x_current[255:128] : x_current[127:0];
  end

  assign write_valid = weight_stage2;
  assign write_column = weight_column;

  // memory ports

  // activation buffer port, gate unit first, then x read, then context write
  assign ctx_granted = (build_state == BUILD_WRITE) && !gate_act_write && !x_fire;

  always_comb begin
    act_ce = gate_act_write || x_fire || (build_state == BUILD_WRITE);
    act_we = !x_fire || gate_act_write;
    if (gate_act_write) begin
      act_addr = gate_act_addr;
      act_wdata = gate_act_data;
    end else if (x_fire) begin
      act_addr = {next_region, next_band};
      act_wdata = gate_act_data;
    end else begin
      act_addr = {1'b0, build_region, 6'(build_band - 7'd3)};
      act_wdata = {window[7], window[6], window[5], window[4], window[3], window[2], window[1], window[0]};
    end
  end

  // time-state bank port, clear first, then gate unit write-back, then prefetch
  always_comb begin
    bank_ce = clearing || gate_bank_write || fetch_fire;
    bank_we = clearing || gate_bank_write;
    if (clearing) begin
      bank_addr = clear_addr;
      bank_wdata = '0;
    end else if (gate_bank_write) begin
      bank_addr = gate_bank_addr;
      bank_wdata = gate_bank_data;
    end else begin
      bank_addr = {next_pass[1], next_band, fetch_count[0]};
      bank_wdata = gate_bank_data;
    end
  end

  // frame counters

  always_ff @(posedge clk) begin
    if (rst) begin
      frames <= '0;
      frame_cycles <= '0;
    end else if (gain_push && gain_last) begin
      frames <= frames + 32'd1;
      frame_cycles <= frame_timer + 32'd1;
    end
    if (start && next_pass == 2'd0 && next_index == 6'd0) begin
      frame_timer <= '0;
    end else begin
      frame_timer <= frame_timer + 32'd1;
    end
  end

  // clock gate enable
  assign awake = clearing || frame_active || next_valid || issuing || (busy != 4'd0) || load_req || load_grant
                 || (build_state != BUILD_IDLE) || hop_done || read_done || weight_stage1 || weight_stage2
                 || gate_act_write || gate_bank_write || (gains_in_flight != 7'd0)
                 || (ctrl_enable && !load_req && ctx_full[frame_region]);

  // invariants
  no_double_beat: assert property (@(posedge clk) disable iff (rst) !(start && issuing));
  no_weight_write_in_frame: assert property (@(posedge clk) disable iff (rst) !(weight_stage2 && (issuing || start)));
  no_stale_h_beat: assert property (@(posedge clk) disable iff (rst) start |-> (wb_sent || wb_fire));
  gate_queue_room: assert property (@(posedge clk) disable iff (rst) !(start && steps_in_gate == 3'd4));
  x_read_granted: assert property (@(posedge clk) disable iff (rst) x_fire |-> act_ce && !act_we && !gate_act_write);
  context_write_granted: assert property (@(posedge clk) disable iff (rst) ctx_granted |-> !x_fire && !gate_act_write);
  prefetch_not_during_write: assert property (@(posedge clk) disable iff (rst) fetch_fire |-> !bank_we);

endmodule
