// Crossing-reset checks of the AHB-Lite bridge and its lost-write flag
module bridge_check (
  input  logic        clock,
  input  logic        hclk_tick,
  input  logic        clk_tick,
  input  logic        bus_rst,
  input  logic        cross_rst_bus,
  input  logic        cross_rst_engine,
  input  logic        ahb_hsel,
  input  logic [16:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        cmd_pop,
  input  logic        read_done,
  input  logic [31:0] read_data,
  input  logic        load_grant
);

  // Each step of clock is an edge of hclk, clk or both, as the ticks say. The
  // checks start after a power-up reset of three edges of each clock, in which
  // the master is idle and the fabric holds HREADY high.
  logic       powerup = 1'b1;
  logic [1:0] powerup_hclk_edges = 2'd0;
  logic [1:0] powerup_clk_edges = 2'd0;

  always_ff @(posedge clock) begin
    if (powerup && hclk_tick && powerup_hclk_edges != 2'd3) begin
      powerup_hclk_edges <= powerup_hclk_edges + 2'd1;
    end
    if (powerup && clk_tick && powerup_clk_edges != 2'd3) begin
      powerup_clk_edges <= powerup_clk_edges + 2'd1;
    end
    if (powerup_hclk_edges == 2'd3 && powerup_clk_edges == 2'd3) begin
      powerup <= 1'b0;
    end
  end

  // Levels of the crossing resets at the previous step and at the previous
  // edge of each clock. The release is synchronous to its own clock, so only a
  // rise is ambiguous there. Towards the other clock both changes are.
  logic bus_last_step;
  logic engine_last_step;
  logic bus_rst_last_step;
  logic bus_at_hclk;
  logic bus_at_clk;
  logic engine_at_clk;

  always_ff @(posedge clock) begin
    bus_last_step <= cross_rst_bus;
    engine_last_step <= cross_rst_engine;
    bus_rst_last_step <= bus_rst;
    if (hclk_tick) begin
      bus_at_hclk <= cross_rst_bus;
    end
    if (clk_tick) begin
      bus_at_clk <= cross_rst_bus;
      engine_at_clk <= cross_rst_engine;
    end
  end

  // Edges of its own clock since each reset last rose, up to 2
  logic [1:0] bus_rst_edges = 2'd0;
  logic [1:0] bus_edges = 2'd0;
  logic [1:0] engine_edges = 2'd0;
  logic [1:0] bus_rst_edges_now;
  logic [1:0] bus_edges_now;
  logic [1:0] engine_edges_now;
  logic       bus_rst_release_allowed = 1'b0;
  logic       bus_release_allowed = 1'b0;
  logic       engine_release_allowed = 1'b0;

  assign bus_rst_edges_now = (bus_rst && !bus_rst_last_step) ? {1'b0, hclk_tick}
                             : (bus_rst_edges == 2'd2) ? 2'd2 : bus_rst_edges + {1'b0, hclk_tick};
  assign bus_edges_now = (cross_rst_bus && !bus_last_step) ? {1'b0, hclk_tick}
                         : (bus_edges == 2'd2) ? 2'd2 : bus_edges + {1'b0, hclk_tick};
  assign engine_edges_now = (cross_rst_engine && !engine_last_step) ? {1'b0, clk_tick}
                            : (engine_edges == 2'd2) ? 2'd2 : engine_edges + {1'b0, clk_tick};

  always_ff @(posedge clock) begin
    bus_rst_edges <= bus_rst_edges_now;
    bus_edges <= bus_edges_now;
    engine_edges <= engine_edges_now;
    bus_rst_release_allowed <= hclk_tick && bus_rst_edges_now == 2'd2;
    bus_release_allowed <= hclk_tick && bus_edges_now == 2'd2;
    engine_release_allowed <= clk_tick && engine_edges_now == 2'd2;
  end

  // hclk edges at which the write side clears its pointer, J the first of them
  logic cross_rst_hclk;
  logic hclk_rst_last_edge = 1'b1;
  logic clear_first;

  assign clear_first = hclk_tick && cross_rst_hclk && !hclk_rst_last_edge;

  always_ff @(posedge clock) begin
    if (hclk_tick) begin
      hclk_rst_last_edge <= cross_rst_hclk;
    end
  end

  // environment
  logic cmd_valid;
  logic read_valid;

  always_comb begin
    assume (hclk_tick || clk_tick);
    if (powerup) begin
      assume (bus_rst && cross_rst_bus && cross_rst_engine);
      assume (!ahb_htrans[1]);
    end

    // both crossing resets come from the same pins through their own synchronizers
    if (cross_rst_bus && !bus_last_step) begin
      assume (cross_rst_engine);
    end
    if (cross_rst_engine && !engine_last_step) begin
      assume (cross_rst_bus);
    end
    if (bus_rst && !bus_rst_last_step) begin
      assume (cross_rst_bus && cross_rst_engine);
    end

    // The top's reset synchronizers assert at once and release on an edge of
    // their own clock, the second after the pin rises at the earliest, so a
    // reset is high over two edges of its own clock. The minimum pulse is
    // longer than a setup window, so where the slave's synchronizer took
    // cross_rst_bus an edge late, the pin was still low at that edge and
    // cross_rst_hclk has risen before cross_rst_bus falls.
    if (!bus_rst && bus_rst_last_step) begin
      bus_reset_held: assume (bus_rst_release_allowed);
    end
    if (!cross_rst_bus && bus_last_step) begin
      bus_crossing_held: assume (bus_release_allowed && cross_rst_hclk);
    end
    if (!cross_rst_engine && engine_last_step) begin
      engine_crossing_held: assume (engine_release_allowed);
    end

    // J comes at least one hclk period after the pins fall, and clk runs 6.75
    // times faster than hclk, so the clk side has seen the reset on a second
    // edge by then.
    if (!powerup && clear_first) begin
      engine_reset_before_j: assume (engine_edges_now == 2'd2);
    end

    // engine side
    if (cmd_pop) begin
      assume (cmd_valid);
    end
    if (read_done) begin
      assume (read_valid);
    end
  end

  // bridge
  logic        master_hreadyout;
  logic        master_hresp;
  logic [31:0] master_hrdata;
  logic        req_copy;
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [46:0] mem [8];
  logic        push;
  logic        pending;
  logic        pending_late;
  logic        lost;
  logic [3:0]  fetch_bin;
  logic [3:0]  fetch_gray;
  logic [3:0]  release_bin;
  logic [3:0]  release_gray;
  logic [3:0]  release_sync_q;
  logic [3:0]  release_sync_first;
  logic [3:0]  write_sync_q;
  logic [3:0]  write_sync_first;
  logic        bus_side_rst;

  bridge_step u_step (
    .clock                     (clock),
    .hclk_tick                 (hclk_tick),
    .clk_tick                  (clk_tick),
    .fabric_hready             (1'b1),
    .fabric_drives_hready      (powerup),
    .cross_rst_bus             (cross_rst_bus),
    .cross_rst_bus_hclk_old    (cross_rst_bus && bus_at_hclk),
    .cross_rst_bus_clk_old     (bus_at_clk),
    .cross_rst_engine          (cross_rst_engine),
    .cross_rst_engine_hclk_old (cross_rst_engine),
    .cross_rst_engine_clk_old  (cross_rst_engine && engine_at_clk),
    .bus_rst                   (bus_rst),
    .ahb_hsel                  (ahb_hsel),
    .ahb_haddr                 (ahb_haddr),
    .ahb_htrans                (ahb_htrans),
    .ahb_hwrite                (ahb_hwrite),
    .ahb_hsize                 (ahb_hsize),
    .ahb_hwdata                (ahb_hwdata),
    .cmd_pop                   (cmd_pop),
    .read_done                 (read_done),
    .read_data                 (read_data),
    .load_grant                (load_grant),
    .master_ahb_hreadyout      (master_hreadyout),
    .ahb_hreadyout             (),
    .master_ahb_hresp          (master_hresp),
    .ahb_hresp                 (),
    .master_ahb_hrdata         (master_hrdata),
    .ahb_hrdata                (),
    .cmd_valid                 (cmd_valid),
    .cmd_addr                  (),
    .cmd_data                  (),
    .read_valid                (read_valid),
    .read_addr                 (),
    .req_copy                  (req_copy),
    .u_write_fifo_write_bin    (write_bin),
    .u_write_fifo_write_gray   (write_gray),
    .u_write_fifo_mem_0        (mem[0]),
    .u_write_fifo_mem_1        (mem[1]),
    .u_write_fifo_mem_2        (mem[2]),
    .u_write_fifo_mem_3        (mem[3]),
    .u_write_fifo_mem_4        (mem[4]),
    .u_write_fifo_mem_5        (mem[5]),
    .u_write_fifo_mem_6        (mem[6]),
    .u_write_fifo_mem_7        (mem[7]),
    .push                      (push),
    .pending                   (pending),
    .pending_late              (pending_late),
    .cross_rst_hclk            (cross_rst_hclk),
    .lost                      (lost),
    .u_write_fifo_fetch_bin    (fetch_bin),
    .u_write_fifo_fetch_gray   (fetch_gray),
    .u_write_fifo_release_bin  (release_bin),
    .u_write_fifo_release_gray (release_gray),
    .u_write_fifo_release_gray_sync (release_sync_q),
    .u_write_fifo_u_release_sync_first (release_sync_first),
    .u_write_fifo_write_gray_sync (write_sync_q),
    .u_write_fifo_u_write_sync_first (write_sync_first),
    .bus_side_rst              (bus_side_rst)
  );

  // master's data phase
  logic        data_phase;
  logic        data_write;
  logic [16:0] data_addr;
  logic [2:0]  data_size;
  logic        data_in_reset;
  logic        first_error;
  logic [2:0]  bus_history;
  logic [1:0]  reset_history;

  always_ff @(posedge clock) begin
    if (hclk_tick) begin
      first_error <= !bus_rst && master_hresp && !master_hreadyout;
      bus_history <= {bus_history[1:0], cross_rst_bus};
      reset_history <= {reset_history[0], cross_rst_bus || bus_rst};
      if (powerup) begin
        data_phase <= 1'b0;
      end else if (master_hreadyout) begin
        data_phase <= ahb_hsel && ahb_htrans[1];
        data_write <= ahb_hwrite;
        data_addr <= ahb_haddr;
        data_size <= ahb_hsize;
        data_in_reset <= bus_rst;
      end
    end
  end

  // transfer kinds
  logic       word;
  logic       register_space;
  logic       weight_space;
  logic [2:0] index;
  logic       slave_register;
  logic       taken_write;
  logic       load_write;
  logic       engine_transfer;

  assign word = data_size == 3'd2 && data_addr[1:0] == 2'b00;
  assign register_space = !data_addr[16] && data_addr[15:5] == '0;
  assign weight_space = data_addr[16] && data_addr[15:14] != 2'b11;
  assign index = data_addr[4:2];
  assign slave_register = word && register_space && (index == 3'd3 || (index == 3'd0 && !data_write));
  assign load_write = word && register_space && index == 3'd3 && data_write;
  assign taken_write = word && data_write && (weight_space || (register_space && index >= 3'd1 && index <= 3'd3));
  assign engine_transfer = word && ((register_space && index != 3'd0 && index != 3'd3) || (weight_space && data_write));

  // End of a write with OKAY, checked after the edge. A LOAD write may leave
  // the FIFO alone only while the synchronized crossing reset can be high,
  // which is within two edges after cross_rst_bus or bus_rst was seen high.
  logic        judged;
  logic        check_write = 1'b0;
  logic        check_load;
  logic        check_in_reset;
  logic        check_req;
  logic [3:0]  check_bin;
  logic [2:0]  check_slot;
  logic [46:0] check_word;
  logic [3:0]  bin_next;

  assign judged = !powerup && hclk_tick && !bus_rst;
  assign bin_next = write_bin + 4'd1;

  always_ff @(posedge clock) begin
    check_write <= judged && data_phase && !data_in_reset && taken_write && master_hreadyout && !master_hresp;
    check_load <= load_write;
    check_in_reset <= cross_rst_bus || |reset_history;
    check_req <= ahb_hwdata[0];
    check_bin <= bin_next;
    check_slot <= write_bin[2:0];
    check_word <= {data_addr[16:2], ahb_hwdata};
  end

  // properties
  always_comb begin
    if (judged && master_hresp && master_hreadyout) begin
      error_second_after_first: assert (first_error);
    end
    if (judged && first_error) begin
      error_first_then_second: assert (master_hresp && master_hreadyout);
    end
    if (judged && master_hresp && !master_hreadyout) begin
      error_only_in_data_phase: assert (data_phase);
    end
    if (check_write) begin
      okay_write_taken: assert ((write_bin == check_bin && write_gray == (check_bin ^ (check_bin >> 1)) && mem[check_slot] == check_word)
                                || (check_load && check_in_reset && write_bin == 4'd0));
    end
    if (check_write && check_load) begin
      okay_load_sets_req: assert (req_copy == check_req);
    end
    if (judged && data_phase && !data_in_reset && slave_register) begin
      no_error_slave_register: assert (!master_hresp);
    end
    if (judged && data_phase && !data_in_reset && engine_transfer && cross_rst_bus && &bus_history) begin
      error_in_engine_reset: assert (master_hresp);
    end
  end

  // reachability of the cases above
  logic rise_at_edge;

  assign rise_at_edge = judged && cross_rst_bus && !bus_at_hclk;

  always_comb begin
    seen_write_taken: cover (check_write && !check_load);
    seen_load_taken: cover (check_write && check_load);
    seen_two_cycle_error: cover (judged && first_error);
    seen_engine_reset_error: cover (judged && data_phase && !data_in_reset && engine_transfer && cross_rst_bus && &bus_history);
    seen_okay_write_at_rise: cover (rise_at_edge && data_phase && taken_write && !load_write && master_hreadyout && !master_hresp);
    seen_okay_load_at_rise: cover (rise_at_edge && data_phase && load_write && master_hreadyout && !master_hresp);
    seen_error_at_rise: cover (rise_at_edge && data_phase && master_hresp && !master_hreadyout);
  end

  // word reads of LOAD
  logic load_read;

  assign load_read = word && register_space && index == 3'd3 && !data_write;

  // FIFO contents as pushes and pops show them. pushed and popped count from
  // the last clear of the write pointer, so entry n is popped by the pop
  // that finds popped at n. okay_index is the entry of the newest write that
  // got OKAY, and FIFO order makes it the last of the master's writes to be
  // popped.
  logic       push_now;
  logic       okay_push_now;
  logic       pop_now;
  logic       clear_now;
  logic [3:0] pushed = 4'd0;
  logic [3:0] popped = 4'd0;
  logic [3:0] okay_index = 4'd0;
  logic       okay_waiting = 1'b0;
  logic       okay_waiting_after_pop;

  assign push_now = hclk_tick && push && !cross_rst_hclk;
  assign okay_push_now = push_now && judged && data_phase && !data_in_reset && taken_write && master_hreadyout && !master_hresp;
  assign pop_now = clk_tick && cmd_pop && cmd_valid;
  assign clear_now = hclk_tick && cross_rst_hclk;
  assign okay_waiting_after_pop = okay_waiting && !(pop_now && popped == okay_index);

  always_ff @(posedge clock) begin
    if (powerup || clear_now) begin
      pushed <= 4'd0;
      popped <= 4'd0;
      okay_waiting <= 1'b0;
    end else begin
      pushed <= pushed + {3'd0, push_now};
      popped <= popped + {3'd0, pop_now};
      okay_waiting <= okay_push_now || okay_waiting_after_pop;
      if (okay_push_now) begin
        okay_index <= pushed;
      end
    end
  end

  // A loss is a clear of the write pointer with bus_rst low while a write
  // that got OKAY waits. The flag is owed from then until a word read of LOAD
  // ends with OKAY on a later edge, or bus_rst.
  logic loss_now;
  logic load_read_end;
  logic owed = 1'b0;

  assign loss_now = clear_now && !bus_rst && okay_waiting_after_pop;
  assign load_read_end = judged && data_phase && !data_in_reset && load_read && master_hreadyout && !master_hresp;

  always_ff @(posedge clock) begin
    if (powerup) begin
      owed <= 1'b0;
    end else if (hclk_tick) begin
      if (bus_rst) begin
        owed <= 1'b0;
      end else if (loss_now) begin
        owed <= 1'b1;
      end else if (load_read_end) begin
        owed <= 1'b0;
      end
    end
  end

  // properties of the flag
  always_comb begin
    if (!powerup && owed) begin
      lost_write_flagged: assert (lost);
    end
    if (load_read_end) begin
      load_reads_flag: assert (master_hrdata[2] == lost);
    end
    if (pop_now && !powerup) begin
      pop_of_pushed_entry: assert (popped != pushed);
    end
  end

  // reachability of the flag's cases
  logic loss_last_edge = 1'b0;
  logic popped_since_clear = 1'b0;
  logic quiet_reset_last_edge = 1'b0;
  logic popped_reset_last_edge = 1'b0;
  logic engine_reset_only = 1'b0;

  always_ff @(posedge clock) begin
    loss_last_edge <= !powerup && loss_now && engine_reset_only;
    if (cross_rst_bus && !bus_last_step) begin
      engine_reset_only <= !bus_rst;
    end else if (bus_rst) begin
      engine_reset_only <= 1'b0;
    end
    quiet_reset_last_edge <= !powerup && clear_first && !bus_rst && popped + {3'd0, pop_now} == pushed && !lost;
    popped_reset_last_edge <= !powerup && clear_first && !bus_rst && popped + {3'd0, pop_now} == pushed && popped_since_clear && !lost;
    if (powerup || clear_now) begin
      popped_since_clear <= 1'b0;
    end else if (pop_now) begin
      popped_since_clear <= 1'b1;
    end
  end

  always_comb begin
    seen_loss_flag_set: cover (loss_last_edge && lost);
    seen_reset_nothing_lost: cover (quiet_reset_last_edge && !lost);
    seen_reset_after_pop: cover (popped_reset_last_edge && !lost);
    seen_loss_late_judgement: cover (!powerup && loss_now && !pending && pending_late);
    seen_load_reads_one: cover (load_read_end && master_hrdata[2]);
  end

  // Lemmas on the write FIFO's pointers and synchronizers. They are proved
  // in the same run as the flag's properties and give the solver the
  // relations between the pointers and the counts above that the flag's
  // proof rests on. They are not assumed anywhere.
  function automatic [3:0] gray_of;
    input [3:0] b;
    gray_of = b ^ (b >> 1);
  endfunction

  function automatic [3:0] bin_of;
    input [3:0] g;
    bin_of = {g[3], ^g[3:2], ^g[3:1], ^g[3:0]};
  endfunction

  // Read side: running; tainted by a clk edge at which the crossing reset
  // rose and may have reset some of its bits; or held, after a clk edge at
  // which the reset reached all of them.
  localparam logic [1:0] READ_RUN = 2'd0;
  localparam logic [1:0] READ_TAINT = 2'd1;
  localparam logic [1:0] READ_HELD = 2'd2;
  // What a stage of the release pointer's synchronizer holds: a pointer of
  // the running read side, zero, or any value.
  localparam logic [1:0] SYNC_CHAIN = 2'd0;
  localparam logic [1:0] SYNC_ZERO = 2'd1;
  localparam logic [1:0] SYNC_ANY = 2'd2;

  logic [1:0] read_mode = READ_TAINT;
  logic [1:0] first_kind = SYNC_ANY;
  logic [1:0] second_kind = SYNC_ANY;
  logic       read_reset_all;
  logic       read_reset_some;
  logic [1:0] release_kind;

  assign read_reset_all = bus_side_rst || (cross_rst_engine && engine_at_clk);
  assign read_reset_some = bus_side_rst || cross_rst_engine;
  assign release_kind = read_mode == READ_RUN ? SYNC_CHAIN : read_mode == READ_HELD ? SYNC_ZERO : SYNC_ANY;

  always_ff @(posedge clock) begin
    if (clk_tick) begin
      if (read_reset_all) begin
        read_mode <= READ_HELD;
      end else if (read_reset_some) begin
        read_mode <= READ_TAINT;
      end else if (read_mode == READ_HELD) begin
        read_mode <= READ_RUN;
      end
    end
    if (hclk_tick) begin
      if (cross_rst_hclk) begin
        first_kind <= SYNC_ZERO;
        second_kind <= SYNC_ZERO;
      end else begin
        first_kind <= release_kind;
        second_kind <= first_kind;
      end
    end
  end

  // distances back from the next entry to be pushed, modulo 16
  logic [3:0] d_write;
  logic [3:0] d_write_first;
  logic [3:0] d_write_second;
  logic [3:0] d_fetch;
  logic [3:0] d_release;
  logic [3:0] d_release_first;
  logic [3:0] d_release_second;
  logic [3:0] d_popped;
  logic [3:0] d_okay;

  assign d_write = pushed - write_bin;
  assign d_write_first = pushed - bin_of(write_sync_first);
  assign d_write_second = pushed - bin_of(write_sync_q);
  assign d_fetch = pushed - fetch_bin;
  assign d_release = pushed - release_bin;
  assign d_release_first = pushed - bin_of(release_sync_first);
  assign d_release_second = pushed - bin_of(release_sync_q);
  assign d_popped = pushed - popped;
  assign d_okay = pushed - okay_index;

  // fresh: the write side has been cleared since a crossing reset or bus_rst
  // last rose
  logic fresh = 1'b0;

  always_ff @(posedge clock) begin
    if ((cross_rst_bus && !bus_last_step) || (cross_rst_engine && !engine_last_step) || (bus_rst && !bus_rst_last_step)) begin
      fresh <= 1'b0;
    end else if (hclk_tick && cross_rst_hclk) begin
      fresh <= 1'b1;
    end
  end

  always_comb begin
    if (!powerup) begin
      lemma_write_pointer: assert (write_bin == pushed && write_gray == gray_of(write_bin));
      lemma_modes: assert (read_mode != 2'd3 && first_kind != 2'd3 && second_kind != 2'd3);
      if (read_mode == READ_RUN) begin
        lemma_run_fresh: assert (fresh || cross_rst_engine);
        lemma_run_gray: assert (fetch_gray == gray_of(fetch_bin) && release_gray == gray_of(release_bin));
        lemma_run_chain: assert (d_write_first <= d_write_second && d_write_second <= d_fetch
                                 && d_fetch <= d_release && d_release <= d_release_first
                                 && d_release_first <= d_release_second && d_release_second <= 4'd8);
        lemma_run_valid: assert (cmd_valid == (fetch_bin != release_bin) && d_release - d_fetch <= 4'd1);
        lemma_run_popped: assert (release_bin == popped);
        lemma_run_kinds: assert (first_kind != SYNC_ANY && second_kind != SYNC_ANY);
        lemma_run_pending: assert (pending || write_bin == bin_of(release_sync_q));
        if (okay_waiting) begin
          lemma_run_okay: assert (d_okay >= 4'd1 && d_okay <= d_popped);
        end
      end
      if (read_mode == READ_HELD) begin
        lemma_held_zero: assert (fetch_bin == 4'd0 && release_bin == 4'd0 && fetch_gray == 4'd0 && release_gray == 4'd0
                                 && !cmd_valid && write_sync_first == 4'd0 && write_sync_q == 4'd0);
      end
      if (read_mode == READ_HELD && fresh) begin
        lemma_fresh_held: assert (first_kind == SYNC_ZERO && second_kind == SYNC_ZERO && popped == 4'd0
                                  && pushed <= 4'd8 && (pending || pushed == 4'd0));
        if (okay_waiting) begin
          lemma_fresh_okay: assert (d_okay >= 4'd1 && d_okay <= d_popped);
        end
      end
      if (read_mode == READ_TAINT) begin
        lemma_taint_not_fresh: assert (!fresh);
      end
      if (first_kind == SYNC_ZERO) begin
        lemma_first_zero: assert (release_sync_first == 4'd0);
      end
      if (second_kind == SYNC_ZERO) begin
        lemma_second_zero: assert (release_sync_q == 4'd0);
      end
    end
  end

  // reachability of the lemmas' cases
  always_comb begin
    seen_running_two_waiting: cover (!powerup && read_mode == READ_RUN && d_popped >= 4'd2);
    seen_running_zero_synchronized: cover (!powerup && read_mode == READ_RUN && second_kind == SYNC_ZERO && pushed != 4'd0);
    seen_tainted_read_side: cover (!powerup && read_mode == READ_TAINT);
    seen_held_after_clear_with_write: cover (!powerup && read_mode == READ_HELD && fresh && pushed != 4'd0);
  end

endmodule
