// Feature stream receiver and the feature buffer.
// Hops fill four slots in turn: slot s sits in SRAM s%2 at half s/2. The
// receiver checks the hop framing at the port and discards a hop whose
// feat_tlast is not on its 64th beat. The engine reads the oldest hop one
// band at a time; a read that meets a receiver write in the same SRAM waits.
module hnr_feat_in (
  input  logic        clk,
  input  logic        engine_rst,

  input  logic [63:0] feat_tdata,
  input  logic        feat_tvalid,
  input  logic        feat_tlast,
  output logic        feat_tready,

  output logic        hop_ready,
  output logic [2:0]  hops_waiting,
  input  logic        ctx_read,
  input  logic [5:0]  ctx_band,
  output logic        ctx_ready,
  output logic        ctx_valid,
  output logic [63:0] ctx_data,
  input  logic        hop_done,
  output logic [15:0] hop_drops
);

  // framing at the port
  logic        ready_hold;
  logic        accept;
  logic        last_band;
  logic        dropping;
  logic [5:0]  band;
  logic [1:0]  write_slot;
  logic        complete;
  logic        discard;
  logic        drop_event;
  logic [2:0]  held;
  logic        full_next;

  assign feat_tready = ready_hold && !engine_rst;
  assign accept = feat_tvalid && ready_hold;
  assign complete = accept && !dropping && feat_tlast && last_band;
  assign discard = accept && !dropping && (feat_tlast != last_band);

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      band <= '0;
      last_band <= 1'b0;
      dropping <= 1'b0;
      write_slot <= '0;
    end else if (accept) begin
      if (feat_tlast || last_band || dropping) begin
        band <= '0;
      end else begin
        band <= band + 1'b1;
      end
      last_band <= !feat_tlast && !dropping && (band == 6'd62);
      if (dropping) begin
        dropping <= !feat_tlast;
      end else begin
        dropping <= last_band && !feat_tlast;
      end
      if (complete) begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  // discarded hops, counted a cycle later to keep the port paths short
  always_ff @(posedge clk) begin
    if (engine_rst) begin
      drop_event <= 1'b0;
      hop_drops <= '0;
    end else begin
      drop_event <= discard;
      if (drop_event) begin
        hop_drops <= hop_drops + 1'b1;
      end
    end
  end

  // slots taken, counted from the last beat on so feat_tready falls in time
  assign full_next = hop_done ? 1'b0 : ((held == 3'd4) || ((held == 3'd3) && complete));

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      held <= '0;
      ready_hold <= 1'b1;
    end else begin
      held <= held + complete - hop_done;
      ready_hold <= !full_next;
    end
  end

  // write stage
  logic        write_valid;
  logic        commit;
  logic [63:0] write_data;
  logic [5:0]  write_band;
  logic [1:0]  write_to;

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      write_valid <= 1'b0;
      commit <= 1'b0;
    end else begin
      write_valid <= accept && !dropping;
      commit <= complete;
    end
  end

  // loaded every cycle to keep the load off the port handshake
  always_ff @(posedge clk) begin
    write_data <= feat_tdata;
    write_band <= band;
    write_to <= write_slot;
  end

  // hops ready for the engine, counted once their last word is written
  logic [2:0] waiting;
  logic [1:0] read_slot;

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      waiting <= '0;
      read_slot <= '0;
    end else begin
      waiting <= waiting + commit - hop_done;
      if (hop_done) begin
        read_slot <= read_slot + 1'b1;
      end
    end
  end

  assign hop_ready = waiting != 3'd0;
  assign hops_waiting = waiting;

  // engine read port
  logic       request;
  logic [5:0] request_band;
  logic       clash;
  logic       issue;
  logic       take;
  logic       fetched;
  logic       fetched_bank;

  assign clash = write_valid && (write_to[0] == read_slot[0]);
  assign issue = request && !clash;
  assign ctx_ready = !request || issue;
  assign take = ctx_read && ctx_ready;

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      request <= 1'b0;
      fetched <= 1'b0;
      ctx_valid <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (issue) begin
        request <= 1'b0;
      end
      fetched <= issue;
      ctx_valid <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_band <= ctx_band;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetched_bank <= read_slot[0];
    end
  end

  // feature SRAMs
  logic [63:0] bank_data [2];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [6:0] bank_addr;

    assign bank_write = write_valid && (write_to[0] == (k == 1));
    assign bank_read = issue && (read_slot[0] == (k == 1));
    assign bank_addr = bank_write ? {write_to[1], write_band} : {read_slot[1], request_band};

    hnr_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (bank_write || bank_read),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (write_data),
      .rdata (bank_data[k])
    );
  end

  always_ff @(posedge clk) begin
    if (fetched) begin
      ctx_data <= bank_data[fetched_bank];
    end
  end

  // checks
  read_when_ready: assert property (@(posedge clk) disable iff (engine_rst) !ctx_read || hop_ready);
  done_when_waiting: assert property (@(posedge clk) disable iff (engine_rst) !hop_done || hop_ready);
  slot_free_for_beat: assert property (@(posedge clk) disable iff (engine_rst) !(accept && !dropping && held == 3'd4));

endmodule
