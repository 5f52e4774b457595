// AHB-Lite slave that carries register and weight traffic to the engine.
// Writes for the engine enter an asynchronous FIFO with no wait state while
// it has room, and reads of engine registers wait until that FIFO has been
// drained, then cross by a toggle request and acknowledge. Weight writes are
// accepted only while the synchronized load grant can be trusted, and every
// transfer that needs the engine gets ERROR while the crossings are in reset.
// The crossing reset asserts asynchronously, so the bus side decides and resets
// only from a copy of it that is registered in hclk: every flip-flop and the
// response to the master then see the reset from the same hclk edge.
// A sticky flag, LOAD[2], records that a crossing reset dropped writes that
// were still waiting in the FIFO.
module hnr_ahb_bridge #(
  parameter int COLUMNS = 8
) (
  input  logic        hclk,
  input  logic        bus_rst,
  input  logic        cross_rst_bus,
  input  logic        clk,
  input  logic        cross_rst_engine,

  input  logic        ahb_hsel,
  input  logic [16:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        cmd_valid,
  output logic [14:0] cmd_addr,
  output logic [31:0] cmd_data,
  input  logic        cmd_pop,
  output logic        read_valid,
  output logic [14:0] read_addr,
  input  logic        read_done,
  input  logic [31:0] read_data,
  input  logic        load_grant
);

  localparam logic [31:0] ID_VALUE = 32'h484E_0000 + COLUMNS;
  localparam logic [14:0] LOAD_WORD = 15'd3;

  // address decode
  logic       word_access;
  logic       register_space;
  logic       weight_space;
  logic [2:0] register_index;
  logic       engine_register;

  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign register_space = !ahb_haddr[16] && (ahb_haddr[15:5] == '0);
  assign weight_space = ahb_haddr[16] && (ahb_haddr[15:14] != 2'b11);
  assign register_index = ahb_haddr[4:2];
  assign engine_register = register_space && (register_index != 3'd0) && (register_index != 3'd3);

  // address phase, sampled also in reset
  logic        cap_valid;
  logic        cap_reset;
  logic        cap_bad;
  logic        cap_engine;
  logic        cap_push;
  logic        cap_weight;
  logic        cap_load_write;
  logic        cap_id;
  logic        cap_load;
  logic        cap_fetch;
  logic [14:0] cap_addr;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      cap_valid <= ahb_hsel && ahb_htrans[1];
      cap_reset <= bus_rst;
      cap_bad <= !word_access || !(register_space || weight_space) || (weight_space && !ahb_hwrite);
      cap_engine <= engine_register || weight_space;
      cap_push <= ahb_hwrite && (weight_space || (register_space && (register_index == 3'd1 || register_index == 3'd2)));
      cap_weight <= weight_space;
      cap_load_write <= ahb_hwrite && register_space && (register_index == 3'd3);
      cap_id <= !ahb_hwrite && register_space && (register_index == 3'd0);
      cap_load <= !ahb_hwrite && register_space && (register_index == 3'd3);
      cap_fetch <= !ahb_hwrite && engine_register;
      cap_addr <= ahb_haddr[16:2];
    end
  end

  // data phase
  logic        second;
  logic        req_copy;
  logic        armed;
  logic        grant_sync;
  logic        trust;
  logic        full;
  logic        write_empty;
  logic        active;
  logic        error_now;
  logic        ready;
  logic        bus_push;
  logic        resend;
  logic        resend_push;
  logic        push;
  logic [46:0] push_word;
  logic        load_accept;
  logic        launched;
  logic        read_ready;
  logic        req_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        launch;
  logic [31:0] read_result;
  logic [31:0] read_hold;
  logic        req_sync;
  logic        ack_toggle;
  logic        grant_hold;
  logic        bus_side_rst;
  logic        engine_side_rst;
  logic        cross_rst_hclk;

  // The crossing reset as the bus side sees it: set on the second hclk edge
  // after cross_rst_bus asserts (the third if it asserts within the setup
  // window of the first) and cleared on the second edge after it releases.
  hnr_sync #(.RESET_VALUE(1'b1)) u_cross_rst_sync (
    .clk (hclk),
    .rst (bus_rst),
    .d   (cross_rst_bus),
    .q   (cross_rst_hclk)
  );

  assign trust = req_copy && armed && grant_sync;
  assign active = cap_valid && !second && !bus_rst;
  assign error_now = active && (cap_reset || cap_bad || (cap_engine && cross_rst_hclk) || (cap_weight && !trust));

  always_comb begin
    ready = 1'b1;
    bus_push = 1'b0;
    if (cap_push) begin
      ready = !full;
      bus_push = !full;
    end else if (cap_load_write && !cross_rst_hclk) begin
      // A LOAD write waits until the engine has shown its grant low after the
      // last release, so a grant left over from an earlier request is never trusted.
      ready = !full && armed;
      bus_push = ready;
    end else if (cap_fetch) begin
      ready = read_ready;
    end
  end

  assign ahb_hreadyout = bus_rst ? !(cap_valid && cap_reset) : (second || !cap_valid || (!error_now && ready));
  assign ahb_hresp = !bus_rst && (second || error_now);

  assign load_accept = active && !error_now && cap_load_write && ready;

  always_ff @(posedge hclk) begin
    if (bus_rst) begin
      second <= 1'b0;
      req_copy <= 1'b0;
    end else begin
      second <= error_now;
      if (load_accept) begin
        req_copy <= ahb_hwdata[0];
      end
    end
  end

  // grant seen low since the last release
  always_ff @(posedge hclk) begin
    if (cross_rst_hclk) begin
      armed <= 1'b0;
    end else if (load_accept && !ahb_hwdata[0]) begin
      armed <= 1'b0;
    end else if (write_empty && !grant_sync) begin
      armed <= 1'b1;
    end
  end

  hnr_sync u_grant_sync (
    .clk (hclk),
    .rst (cross_rst_hclk),
    .d   (grant_hold),
    .q   (grant_sync)
  );

  // the engine lost its copy of REQ in its reset, so send it again
  assign resend_push = resend && req_copy && armed && !full && !(active && bus_push) && !cross_rst_hclk && !bus_rst;

  always_ff @(posedge hclk) begin
    if (cross_rst_hclk) begin
      resend <= 1'b1;
    end else if (resend_push || load_accept || !req_copy) begin
      resend <= 1'b0;
    end
  end

  // A short rst_n can release the engine side before the bus side has seen a
  // single hclk edge in reset, so the engine side also waits for the bus side.
  // It holds from the fall of rst_n, before the registered copy has risen,
  // until the copy has cleared the write pointers and fallen again.
  logic bus_side_busy;

  assign bus_side_busy = cross_rst_bus || cross_rst_hclk;

  hnr_sync #(.RESET_VALUE(1'b1)) u_bus_side_sync (
    .clk (clk),
    .rst (cross_rst_engine),
    .d   (bus_side_busy),
    .q   (bus_side_rst)
  );

  assign engine_side_rst = cross_rst_engine || bus_side_rst;

  // write FIFO
  assign push = (active && !error_now && bus_push) || resend_push;
  assign push_word = (active && bus_push) ? {cap_addr, ahb_hwdata} : {LOAD_WORD, 32'd1};

  hnr_async_fifo #(.WIDTH(47), .ADDR_BITS(3)) u_write_fifo (
    .write_clk   (hclk),
    .write_rst   (cross_rst_hclk),
    .push        (push),
    .write_data  (push_word),
    .full        (full),
    .write_empty (write_empty),
    .read_clk    (clk),
    .read_rst    (engine_side_rst),
    .read_valid  (cmd_valid),
    .read_data   ({cmd_addr, cmd_data}),
    .pop         (cmd_pop)
  );

  // register read, bus side
  assign launch = active && !error_now && cap_fetch && !launched && !read_ready && write_empty;
  assign ack_seen = launched && (ack_sync == req_toggle);

  always_ff @(posedge hclk) begin
    if (cross_rst_hclk) begin
      launched <= 1'b0;
      read_ready <= 1'b0;
      req_toggle <= 1'b0;
    end else begin
      if (launch) begin
        launched <= 1'b1;
        req_toggle <= !req_toggle;
      end else if (ack_seen) begin
        launched <= 1'b0;
      end
      read_ready <= ack_seen;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      read_addr <= cap_addr;
    end
  end

  always_ff @(posedge hclk) begin
    if (ack_seen) begin
      read_result <= read_hold;
    end
  end

  hnr_sync u_ack_sync (
    .clk (hclk),
    .rst (cross_rst_hclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // Lost-write flag. pending is high from a push until the write side has
  // seen the FIFO empty, and pending_late is its copy one hclk cycle older.
  // Both are judged in the first hclk cycle with cross_rst_hclk high, before
  // the write pointer is cleared; write_empty itself is not, since the read
  // side may already be in reset and the synchronized release pointer can
  // then show its reset value. That value can reach pending one edge early
  // where the bus side's synchronizer saw the reset an edge late, and
  // pending_late still holds the judgement from before it. The flag is
  // cleared by hresetn and by a word read of LOAD, which returns it; setting
  // wins over clearing.
  logic pending;
  logic pending_late;
  logic lost;
  logic load_read;

  assign load_read = cap_valid && cap_load && !cap_bad;

  always_ff @(posedge hclk) begin
    if (cross_rst_hclk) begin
      pending <= 1'b0;
    end else begin
      pending <= push || (pending && !write_empty);
    end
  end

  always_ff @(posedge hclk) begin
    if (cross_rst_hclk) begin
      pending_late <= 1'b0;
    end else begin
      pending_late <= pending;
    end
  end

  always_ff @(posedge hclk) begin
    if (bus_rst) begin
      lost <= 1'b0;
    end else if (cross_rst_hclk && (pending || pending_late)) begin
      lost <= 1'b1;
    end else if (load_read) begin
      lost <= 1'b0;
    end
  end

  assign ahb_hrdata = ({32{cap_id}} & ID_VALUE) | ({32{cap_load}} & {29'd0, lost, trust, req_copy}) | ({32{cap_fetch}} & read_result);

  // register read, engine side
  hnr_sync u_req_sync (
    .clk (clk),
    .rst (engine_side_rst),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign read_valid = req_sync ^ ack_toggle;

  always_ff @(posedge clk) begin
    if (engine_side_rst) begin
      ack_toggle <= 1'b0;
    end else if (read_done) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_hold <= read_data;
    end
  end

  // grant, launched from a flip-flop of its own
  always_ff @(posedge clk) begin
    if (engine_side_rst) begin
      grant_hold <= 1'b0;
    end else begin
      grant_hold <= load_grant;
    end
  end

  // checks
  read_done_when_asked: assert property (@(posedge clk) disable iff (engine_side_rst) !read_done || read_valid);
  weight_only_trusted: assert property (@(posedge hclk) disable iff (bus_rst) !(push && cap_weight && active) || trust);

endmodule
