// Asynchronous FIFO with Gray pointers and a registered read port.
// The words stay in write-clock flip-flops and the read side copies the
// oldest one into its output register. An entry is only released to the
// writer when the reader pops it, so write_empty tells the write side that
// every word it pushed has been taken.
module hnr_async_fifo #(
  parameter int WIDTH = 47,
  parameter int ADDR_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             write_empty,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             pop
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] release_gray_sync;
  logic [ADDR_BITS:0] fetch_bin;
  logic [ADDR_BITS:0] fetch_gray;
  logic [ADDR_BITS:0] release_bin;
  logic [ADDR_BITS:0] release_gray;
  logic [ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] fetch_bin_next;
  logic [ADDR_BITS:0] release_bin_next;
  logic             load;

  // write side
  assign write_bin_next = write_bin + 1'b1;
  assign full = write_gray == {~release_gray_sync[ADDR_BITS:ADDR_BITS-1], release_gray_sync[ADDR_BITS-2:0]};
  assign write_empty = write_gray == release_gray_sync;

  always_ff @(posedge write_clk) begin
    if (push) begin
      mem[write_bin[ADDR_BITS-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  hnr_sync #(.WIDTH(ADDR_BITS + 1)) u_release_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (release_gray),
    .q   (release_gray_sync)
  );

  // read side
  hnr_sync #(.WIDTH(ADDR_BITS + 1)) u_write_sync (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign fetch_bin_next = fetch_bin + 1'b1;
  assign release_bin_next = release_bin + 1'b1;
  assign load = (fetch_gray != write_gray_sync) && (!read_valid || pop);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      fetch_bin <= '0;
      fetch_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (load) begin
        fetch_bin <= fetch_bin_next;
        fetch_gray <= fetch_bin_next ^ (fetch_bin_next >> 1);
      end
      if (load) begin
        read_valid <= 1'b1;
      end else if (pop) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= mem[fetch_bin[ADDR_BITS-1:0]];
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      release_bin <= '0;
      release_gray <= '0;
    end else if (pop) begin
      release_bin <= release_bin_next;
      release_gray <= release_bin_next ^ (release_bin_next >> 1);
    end
  end

  // checks
  never_push_full: assert property (@(posedge write_clk) disable iff (write_rst) !(push && full));
  never_pop_empty: assert property (@(posedge read_clk) disable iff (read_rst) !pop || read_valid);

endmodule
