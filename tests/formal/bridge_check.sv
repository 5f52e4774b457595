// Crossing-reset checks of the AHB-Lite bridge as the master sees them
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
    .u_write_fifo_mem_7        (mem[7])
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

endmodule
