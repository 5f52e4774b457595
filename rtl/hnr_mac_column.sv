// MAC column: 16 INT8 x INT4 lanes on the column's own weight macros.
// Every beat multiplies 16 activations, an x beat from the broadcast or an h8 beat from the column's
// double-buffered h register, by one weight word, reduces the products in two adder stages and adds them
// to the accumulator. The issue control marks the first and last beat of each sum, and a finished sum
// leaves on the result bus with its kind and unit. The write-back fills the h buffer named in its control.
module hnr_mac_column #(
  parameter int COLUMNS = 8,
  parameter int INDEX = 0,
  parameter int ADDR_BITS = $clog2(16 * 384 / COLUMNS),
  parameter int COLUMN_BITS = $clog2(COLUMNS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   beat_valid,
  input  logic                   beat_first,
  input  logic                   beat_last,
  input  logic [1:0]             beat_kind,
  input  logic [3:0]             beat_unit,
  input  logic                   beat_use_h,
  input  logic                   beat_h_half,
  input  logic                   beat_h_buffer,
  input  logic [ADDR_BITS-1:0]   word_addr,
  input  logic [127:0]           beat_data,
  input  logic                   write_valid,
  input  logic [COLUMN_BITS-1:0] write_column,
  input  logic                   wb_valid,
  input  logic                   wb_buffer,
  input  logic [511:0]           wb_state,
  output logic                   result_valid,
  output logic [23:0]            result
);

  localparam int MACROS = 24 / COLUMNS;
  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1;
  localparam int OFFSET = (INDEX * (96 / COLUMNS)) % 3;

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

  // column input
  logic                 in_valid;
  logic                 in_write;
  logic                 in_first;
  logic                 in_last;
  logic [1:0]           in_kind;
  logic [3:0]           in_unit;
  logic                 in_use_h;
  logic                 in_h_half;
  logic                 in_h_buffer;
  logic [ADDR_BITS-1:0] in_addr;
  logic [127:0]         in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_write <= 1'b0;
    end else begin
      in_valid <= beat_valid;
      in_write <= write_valid && (write_column == COLUMN_BITS'(INDEX));
    end
    in_first <= beat_first;
    in_last <= beat_last;
    in_kind <= beat_kind;
    in_unit <= beat_unit;
    in_use_h <= beat_use_h;
    in_h_half <= beat_h_half;
    in_h_buffer <= beat_h_buffer;
    in_addr <= word_addr;
    in_data <= beat_data;
  end

  // write-back input, requantized, then the h register's two buffers of 32 INT8
  // The write-back lands in a local register first, so that the buffer enables start inside the column rather
  // than at the arm station. The sequencer leaves the write-back two cycles of slack before the step's first h beat.
  logic         landed_valid;
  logic         landed_buffer;
  logic [255:0] landed_h8;
  logic [255:0] h_reg [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= wb_valid;
    end
    landed_buffer <= wb_buffer;
    for (int u = 0; u < 32; u++) begin
      landed_h8[8*u +: 8] <= q8(wb_state[16*u +: 16]);
    end
    if (landed_valid) begin
      h_reg[landed_buffer] <= landed_h8;
    end
  end

  // weight macros
  logic [MACRO_BITS-1:0] in_macro;
  logic [63:0]           weight_rdata [MACROS];

  assign in_macro = MACRO_BITS'(in_addr >> 8);

  for (genvar m = 0; m < MACROS; m++) begin : g_weight
    hnr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    ((in_valid || in_write) && (in_macro == MACRO_BITS'(m))),
      .we    (in_write),
      .addr  (in_addr[7:0]),
      .wdata (in_data[63:0]),
      .rdata (weight_rdata[m])
    );
  end

  // slot kind and unit of this column
  // The broadcast counts slots from a z slot. Where the column's first slot is an r or n slot, the kind is
  // shifted by OFFSET with a carry into the unit, so the result names the column's own slot. The unit then
  // counts from the first unit that the column touches.
  logic       slot_first;
  logic       slot_last;
  logic [1:0] slot_kind;
  logic [3:0] slot_unit;

  if (OFFSET == 0) begin : g_whole_units
    assign slot_first = in_first;
    assign slot_last = in_last;
    assign slot_kind = in_kind;
    assign slot_unit = in_unit;
  end else begin : g_split_units
    logic [2:0] shifted_kind;
    logic       carry;
    logic [1:0] own_kind;

    assign shifted_kind = (in_kind[1] ? 3'd2 : {2'd0, in_kind[0]}) + 3'(OFFSET);
    assign carry = shifted_kind >= 3'd3;
    assign own_kind = carry ? 2'(shifted_kind - 3'd3) : shifted_kind[1:0];
    assign slot_unit = in_unit + {3'd0, carry};

    always_comb begin
      if (own_kind == 2'd2) begin
        slot_first = !in_h_half;
        slot_last = in_h_half;
        slot_kind = {1'b1, in_use_h};
      end else begin
        slot_first = !in_use_h && !in_h_half;
        slot_last = in_use_h && in_h_half;
        slot_kind = own_kind;
      end
    end
  end

  // stage a: macro read
  logic                  a_valid;
  logic                  a_first;
  logic                  a_last;
  logic [1:0]            a_kind;
  logic [3:0]            a_unit;
  logic                  a_use_h;
  logic                  a_h_half;
  logic                  a_h_buffer;
  logic [MACRO_BITS-1:0] a_macro;
  logic [127:0]          a_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
    a_first <= slot_first;
    a_last <= slot_last;
    a_kind <= slot_kind;
    a_unit <= slot_unit;
    a_use_h <= in_use_h;
    a_h_half <= in_h_half;
    a_h_buffer <= in_h_buffer;
    a_macro <= in_macro;
    a_data <= in_data;
  end

  // stage b: operands
  logic         b_valid;
  logic         b_first;
  logic         b_last;
  logic [1:0]   b_kind;
  logic [3:0]   b_unit;
  logic [63:0]  b_weight;
  logic [127:0] b_operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_first <= a_first;
    b_last <= a_last;
    b_kind <= a_kind;
    b_unit <= a_unit;
    b_weight <= weight_rdata[a_macro];
    if (a_use_h) begin
      b_operand <= h_reg[a_h_buffer][128*a_h_half +: 128];
    end else begin
      b_operand <= a_data;
    end
  end

  // stage c: lane products
  logic              c_valid;
  logic              c_first;
  logic              c_last;
  logic [1:0]        c_kind;
  logic [3:0]        c_unit;
  logic signed [11:0] c_product [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
    c_first <= b_first;
    c_last <= b_last;
    c_kind <= b_kind;
    c_unit <= b_unit;
    for (int i = 0; i < 16; i++) begin
      c_product[i] <= $signed(b_operand[8*i +: 8]) * $signed(b_weight[4*i +: 4]);
    end
  end

  // stage d: four partial sums
  logic               d_valid;
  logic               d_first;
  logic               d_last;
  logic [1:0]         d_kind;
  logic [3:0]         d_unit;
  logic signed [13:0] d_partial [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
    d_first <= c_first;
    d_last <= c_last;
    d_kind <= c_kind;
    d_unit <= c_unit;
    for (int j = 0; j < 4; j++) begin
      d_partial[j] <= 14'(c_product[4*j]) + 14'(c_product[4*j+1]) + 14'(c_product[4*j+2]) + 14'(c_product[4*j+3]);
    end
  end

  // stage e: accumulate, result register
  logic signed [17:0] beat_sum;
  logic signed [17:0] accumulator;
  logic [1:0]         result_kind;
  logic [3:0]         result_unit;

  assign beat_sum = 18'(d_partial[0]) + 18'(d_partial[1]) + 18'(d_partial[2]) + 18'(d_partial[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= d_valid && d_last;
    end
    if (d_valid) begin
      accumulator <= d_first ? beat_sum : accumulator + beat_sum;
      result_kind <= d_kind;
      result_unit <= d_unit;
    end
  end

  assign result = {result_kind, result_unit, accumulator};

endmodule
