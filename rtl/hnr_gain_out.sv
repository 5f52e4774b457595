// Gain FIFO and AXI4-Stream master on the free-running clock.
// Gains arrive one band at a time and are paired into 32-bit beats, band 2i
// in the low half. The FIFO holds a whole hop of 32 beats and keeps a copy
// of its oldest word in an output register, so the port is driven straight
// from flip-flops. gain_space counts free 16-bit places from the push on.
module hnr_gain_out (
  input  logic        clk,
  input  logic        engine_rst,

  input  logic        gain_push,
  input  logic [15:0] gain_value,
  output logic [6:0]  gain_space,

  output logic [31:0] gain_tdata,
  output logic        gain_tvalid,
  output logic        gain_tlast,
  input  logic        gain_tready
);

  // free places
  logic pop;

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      gain_space <= 7'd64;
    end else begin
      gain_space <= gain_space - gain_push + (pop ? 7'd2 : 7'd0);
    end
  end

  // input stage
  logic        push_hold;
  logic [15:0] value_hold;

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      push_hold <= 1'b0;
    end else begin
      push_hold <= gain_push;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_push) begin
      value_hold <= gain_value;
    end
  end

  // pairing
  logic        upper;
  logic [15:0] lower_value;
  logic [4:0]  beat;
  logic        write;
  logic [32:0] write_word;

  assign write = push_hold && upper;
  assign write_word = {beat == 5'd31, value_hold, lower_value};

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      upper <= 1'b0;
      beat <= '0;
    end else if (push_hold) begin
      upper <= !upper;
      if (upper) begin
        beat <= beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_hold && !upper) begin
      lower_value <= value_hold;
    end
  end

  // FIFO
  logic [32:0] mem [32];
  logic [4:0]  write_ptr;
  logic [4:0]  read_next;
  logic [5:0]  count;
  logic [5:0]  count_next;
  logic        head_valid;
  logic        several;
  logic [32:0] head;
  logic        take;

  assign gain_tvalid = head_valid && !engine_rst;
  assign gain_tdata = head[31:0];
  assign gain_tlast = head[32];
  assign pop = gain_tvalid && gain_tready;
  assign take = head_valid && gain_tready;
  assign count_next = count + write - take;

  always_ff @(posedge clk) begin
    if (write) begin
      mem[write_ptr] <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      write_ptr <= '0;
      read_next <= 5'd1;
      count <= '0;
      head_valid <= 1'b0;
      several <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (take) begin
        read_next <= read_next + 1'b1;
      end
      count <= count_next;
      head_valid <= count_next != 6'd0;
      several <= count_next > 6'd1;
    end
  end

  // output register follows the oldest word
  logic        head_load;
  logic [32:0] head_next;

  // the port only enables the load, the word is chosen from registers
  assign head_next = several ? mem[read_next] : write_word;
  assign head_load = (take && (several || write)) || (write && !head_valid);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head[31:0] <= head_next[31:0];
    end
  end

  // the last flag is reset so that gain_tlast is never unknown
  always_ff @(posedge clk) begin
    if (engine_rst) begin
      head[32] <= 1'b0;
    end else if (head_load) begin
      head[32] <= head_next[32];
    end
  end

  // checks
  push_with_space: assert property (@(posedge clk) disable iff (engine_rst) !(gain_push && gain_space == 7'd0));
  never_overflow: assert property (@(posedge clk) disable iff (engine_rst) !(write && count == 6'd32 && !take));

endmodule
