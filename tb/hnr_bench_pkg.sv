// Bench transaction types
package hnr_bench_pkg;

  // One AHB-Lite transfer as the bench master issues it
  class hnr_ahb_transfer;
    bit write;
    bit select;
    logic [1:0] trans;
    logic [2:0] size;
    logic [16:0] address;
    logic [31:0] data;

    // Wait states of another slave that owns this data phase (select = 0)
    int other_waits;

    logic [31:0] read_data;
    bit done;
    bit error;
    bit aborted;
    bit error_first_cycle;
    int wait_cycles;
    longint address_edge;
    longint end_edge;
    longint error_edge;
    realtime end_time;

    // Reset state seen when the address phase was taken
    bit bus_reset_at_address;
    bit cross_reset_at_address;
    bit pins_low_at_address;

    function new(bit write, logic [16:0] address, logic [31:0] data);
      this.write = write;
      this.address = address;
      this.data = data;
      select = 1;
      trans = 2'b10;
      size = 3'd2;
      other_waits = 0;
      done = 0;
      error = 0;
      aborted = 0;
      error_first_cycle = 0;
      wait_cycles = 0;
      address_edge = -1;
      end_edge = -1;
      error_edge = -1;
    endfunction
  endclass

endpackage
