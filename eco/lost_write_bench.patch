--- a/tb/hokkaido_nr_tb.sv
+++ b/tb/hokkaido_nr_tb.sv
@@ -2149,6 +2149,701 @@
   endtask
 
 
+  // LOAD.LOST reference at the ports
+
+  // A push into the write FIFO: the hclk edge that ended the write's data phase, the clk edges seen by
+  // then, and the edge by which the write side has judged it released (-1 while the bench cannot tell)
+  typedef struct packed {
+    longint pushed;
+    longint clk_index;
+    longint judged;
+  } fifo_push_t;
+
+  fifo_push_t lost_pushes[$];
+  bit lost_known;
+  bit lost_value;
+  bit lost_cross_before;
+  longint lost_set_edge;
+  int lost_decision;
+  longint lost_fall_clk;
+  bit lost_req_copy;
+  bit lost_resend_open;
+  bit lost_resend_unjudged;
+  longint lost_resend_close_edge;
+  hnr_ahb_transfer lost_lone_write;
+  int lost_reads_exact;
+  int lost_reads_free;
+  int lost_decisions[3];
+  int lost_drops_certain;
+  int lost_last_drops;
+  bit lost_trace;
+
+  always @(negedge rst_n)
+    if (!cross_hclk)
+      lost_fall_clk = clk_cycle;
+
+  function automatic bit pushing_write(hnr_ahb_transfer t);
+    return t.address == ADDR_CTRL || t.address == ADDR_FEAT_SHIFT || t.address == ADDR_LOAD || weight_write_transfer(t);
+  endfunction
+
+  // Writes that cannot have been popped before the read side reset. The engine pops at most one entry
+  // per clk edge, and never before the second clk edge after the push, behind the two-stage synchronizer.
+  function automatic int certain_drops(longint fall_clk);
+    longint earliest;
+    int count;
+    earliest = -1;
+    count = 0;
+    foreach (lost_pushes[i]) begin
+      earliest = (lost_pushes[i].clk_index + 2 > earliest + 1) ? lost_pushes[i].clk_index + 2 : earliest + 1;
+      if (earliest > fall_clk)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Decision on J for the reset whose cross_rst_hclk rose on edge rise: 2 set, 1 free, 0 unchanged
+  function automatic int lost_decide(longint rise);
+    int decision;
+    decision = (lost_resend_open || lost_resend_unjudged) ? 1 : 0;
+    foreach (lost_pushes[i]) begin
+      if (lost_pushes[i].pushed >= rise - 3)
+        decision = 2;
+      else if ((lost_pushes[i].judged < 0 || lost_pushes[i].judged > rise - 1) && decision == 0)
+        decision = 1;
+    end
+    lost_last_drops = certain_drops(lost_fall_clk);
+    lost_drops_certain += lost_last_drops;
+    if (lost_last_drops > 0)
+      decision = 2;
+    return decision;
+  endfunction
+
+  function automatic void lost_clear();
+    lost_known = 1;
+    lost_value = 0;
+  endfunction
+
+  // Read data against the reference, and what the transfer tells the reference about the FIFO
+  function automatic void lost_transfer_cycle(hnr_ahb_transfer t, longint cycle_end, bit ending, bit cross_now,
+                                              logic [31:0] read_data);
+    // Read data against the reference
+    if (judge && ending && !t.write && t.size == 3'd2) begin
+      if (t.address == ADDR_LOAD) begin
+        if (read_data[31:3] !== 29'd0)
+          fail($sformatf("LOAD read %h: bits 31:3 not 0", read_data));
+        if (!lost_known) begin
+          lost_reads_free++;
+        end else begin
+          lost_reads_exact++;
+          if (read_data[2] !== lost_value)
+            fail($sformatf("LOAD.LOST read %b on hclk edge %0d, expected %b (last reset: decision %0d, %0d writes that got OKAY certainly dropped)",
+                           read_data[2], cycle_end, lost_value, lost_decision, lost_last_drops));
+        end
+        if (lost_trace)
+          $display("NOTE lost read %b on edge %0d, reference %s", read_data[2], cycle_end, lost_known ? (lost_value ? "1" : "0") : "free");
+      end else if (t.address == ADDR_ID && columns != 0 && read_data !== id_value) begin
+        fail($sformatf("ID read %h, expected %h", read_data, id_value));
+      end else if (t.address == ADDR_CTRL && read_data[31:2] !== 30'd0) begin
+        fail($sformatf("CTRL read %h: unused bits not 0", read_data));
+      end else if (t.address == ADDR_FEAT_SHIFT && read_data[31:4] !== 28'd0) begin
+        fail($sformatf("FEAT_SHIFT read %h: unused bits not 0", read_data));
+      end
+    end
+
+    // Writes and reads that tell the reference about the FIFO
+    if (ending && t.write && t.address == ADDR_LOAD) begin
+      lost_req_copy = t.data[0];
+      if (!cross_now && lost_resend_open) begin
+        lost_resend_open = 0;
+        lost_resend_close_edge = cycle_end;
+      end
+    end
+    if (ending && t.write && !cross_now && pushing_write(t)) begin
+      fifo_push_t entry;
+      entry.pushed = cycle_end;
+      entry.clk_index = clk_cycle;
+      entry.judged = (t == lost_lone_write) ? cycle_end + 3 : -1;
+      lost_pushes.push_back(entry);
+    end
+    if (ending && !t.write && engine_register_transfer(t)) begin
+      foreach (lost_pushes[i])
+        if (lost_pushes[i].judged < 0 && lost_pushes[i].pushed <= t.address_edge)
+          lost_pushes[i].judged = cycle_end;
+      if (!lost_resend_open && lost_resend_unjudged && t.address_edge > lost_resend_close_edge)
+        lost_resend_unjudged = 0;
+    end
+    if (ending && !t.write && t.address == ADDR_LOAD && read_data[1] === 1'b1 && !cross_now && lost_resend_open) begin
+      lost_resend_open = 0;
+      lost_resend_close_edge = cycle_end;
+    end
+  endfunction
+
+  // One hclk cycle, judged at the sample point before the edge that ends it
+  function automatic void lost_step();
+    hnr_ahb_transfer t;
+    longint cycle_end;
+    bit bus;
+    bit cross_now;
+    bit ready;
+    bit response;
+    bit word_read;
+    bit ending;
+    logic [31:0] read_data;
+    cycle_end = hclk_cycle + 1;
+    t = ahb_data_phase;
+    bus = bus_in_reset();
+    cross_now = cross_hclk;
+    ready = ahb_hready;
+    response = ahb_hresp;
+    read_data = ahb_hrdata;
+    word_read = 0;
+    ending = 0;
+
+    // Every access to the transfer is nested under the null test, since the simulator of the sign-off
+    // evaluates the whole condition even where the handle is null
+    if (t != null) begin
+      word_read = t.select && t.trans[1] && t.address == ADDR_LOAD && !t.write && t.size == 3'd2;
+      ending = t.select && t.trans[1] && ready && !response && !bus;
+      lost_transfer_cycle(t, cycle_end, ending, cross_now, read_data);
+    end
+
+    // The flag on this edge
+    if (bus) begin
+      lost_clear();
+      lost_pushes.delete();
+      lost_req_copy = 0;
+      lost_resend_open = 0;
+      lost_resend_unjudged = 0;
+    end else if (cross_now && !lost_cross_before) begin
+      lost_set_edge = cycle_end;
+      lost_decision = lost_decide(cycle_end - 1);
+      lost_decisions[lost_decision]++;
+      if (lost_trace)
+        $display("NOTE lost J on edge %0d: decision %0d, %0d pushes, %0d certainly dropped", cycle_end, lost_decision,
+                 lost_pushes.size(), lost_last_drops);
+      lost_pushes.delete();
+      lost_resend_open = 0;
+      lost_resend_unjudged = 0;
+      if (lost_decision == 2) begin
+        lost_known = 1;
+        lost_value = 1;
+      end else if (lost_decision == 1) begin
+        if (word_read || !lost_value)
+          lost_known = 0;
+      end else if (word_read) begin
+        lost_clear();
+      end
+    end else if (word_read) begin
+      lost_clear();
+    end
+
+    // The slave sends REQ = 1 again after a crossing reset, at a time the bench does not see
+    if (!bus && lost_cross_before && !cross_now && lost_req_copy) begin
+      lost_resend_open = 1;
+      lost_resend_unjudged = 1;
+    end
+    lost_cross_before = cross_now;
+  endfunction
+
+  initial begin
+    lost_known = 0;
+    lost_value = 0;
+    lost_cross_before = 0;
+    lost_set_edge = -10;
+    lost_decision = 0;
+    lost_fall_clk = 0;
+    lost_req_copy = 0;
+    lost_resend_open = 0;
+    lost_resend_unjudged = 0;
+    lost_resend_close_edge = 0;
+    lost_lone_write = null;
+    lost_reads_exact = 0;
+    lost_reads_free = 0;
+    lost_drops_certain = 0;
+    lost_last_drops = 0;
+    for (int i = 0; i < 3; i++)
+      lost_decisions[i] = 0;
+    forever begin
+      @(hclk_sample);
+      lost_step();
+    end
+  end
+
+  // Lost-write runs
+
+  task automatic wait_crossing_out();
+    @(posedge hclk);
+    while (cross_hclk || bus_in_reset())
+      @(posedge hclk);
+    repeat (2) @(posedge hclk);
+  endtask
+
+  task automatic read_load(output logic [31:0] value, input string what);
+    bit error;
+    ahb_read(ADDR_LOAD, value, error);
+    if (error)
+      fail($sformatf("%s: read of LOAD got ERROR", what));
+  endtask
+
+  // The reference must hold the value that the case gives, and the port must show it
+  task automatic expect_lost(bit value, string what);
+    logic [31:0] load;
+    if (!lost_known || lost_value != value)
+      fail($sformatf("%s: the case gives LOAD.LOST %0d, the reference holds %s", what, value,
+                     lost_known ? (lost_value ? "1" : "0") : "either"));
+    read_load(load, what);
+    if (load[2] !== value)
+      fail($sformatf("%s: LOAD %h, LOST expected %0d", what, load, value));
+  endtask
+
+  // Waits until the write is pushed, then asserts rst_n in the next hclk cycle
+  task automatic reset_behind(hnr_ahb_transfer t, real length);
+    while (!t.done) begin
+      @(posedge hclk);
+      #0.1;
+    end
+    #0.2;
+    pulse_engine_reset(length);
+  endtask
+
+  // A write that got OKAY and is lost to a minimum rst_n
+  task automatic lost_set_flag(string what);
+    hnr_ahb_transfer t;
+    @(posedge hclk);
+    #0.2;
+    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(1, 15)));
+    reset_behind(t, 2 * clk_period);
+    if (t.error || t.aborted)
+      fail({what, ": the write to be lost got no OKAY"});
+    wait_crossing_out();
+    if (!lost_known || !lost_value)
+      fail({what, ": the reference did not set the flag"});
+  endtask
+
+  // A read of an engine register right after a write: the text gives 6 wait states, so the write side
+  // has seen the write released on the second edge after its push
+  task automatic check_release_timing(string what);
+    hnr_ahb_transfer t;
+    hnr_ahb_transfer u;
+    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(0, 15)));
+    u = ahb_push(0, ADDR_FEAT_SHIFT, 0);
+    ahb_wait(u);
+    if (t.error || u.error || u.wait_cycles != 6)
+      fail($sformatf("%s: read right after a write took %0d wait states (error %b %b), the text gives 6", what,
+                     u.wait_cycles, t.error, u.error));
+  endtask
+
+  // One write alone in an idle FIFO, and a reset offset clk periods after its address phase is sampled
+  int lost_sweep_outcomes[2][3];
+
+  task automatic lost_sweep_point(bit bus, int offset);
+    hnr_ahb_transfer t;
+    logic [31:0] load;
+    logic [31:0] value;
+    bit error;
+    int earlier;
+    earlier = random_range(0, 3);
+    for (int i = 0; i < earlier; i++)
+      void'(ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(0, 15))));
+    ahb_read(ADDR_FEAT_SHIFT, value, error);
+    read_load(load, "sweep set-up");
+    @(posedge hclk);
+    #0.2;
+    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(0, 15)));
+    lost_lone_write = t;
+    @(posedge hclk);
+    #(hclk_period + 0.05 + offset * clk_period);
+    avoid_edges();
+    if (bus)
+      pulse_bus_reset(2 * hclk_period);
+    else
+      pulse_engine_reset(2 * clk_period);
+    ahb_wait(t);
+    wait_crossing_out();
+    lost_lone_write = null;
+    lost_sweep_outcomes[bus][lost_known ? lost_value : 2]++;
+    if (!lost_known)
+      fail($sformatf("sweep %s at offset %0d: the reference left the flag free for a lone write", bus ? "hresetn" : "rst_n", offset));
+    read_load(load, "sweep");
+  endtask
+
+  // A lost write and a LOAD transfer sampled gap cycles after its push; rst_n falls just after the push
+  // (kind 0 word read, 1 write of REQ = 0, 2 halfword read, which gets ERROR)
+  int lost_access_free;
+
+  task automatic lost_access_point(int gap, int kind, real length);
+    hnr_ahb_transfer t;
+    hnr_ahb_transfer a;
+    logic [31:0] load;
+    string what;
+    what = $sformatf("LOAD %s sampled %0d cycles after a lost push, rst_n of %0.2f ns",
+                     kind == 0 ? "read" : (kind == 1 ? "write" : "halfword read"), gap, length);
+    read_load(load, what);
+    @(posedge hclk);
+    #0.2;
+    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(1, 15)));
+    for (int i = 0; i < gap; i++) begin
+      a = ahb_push(0, ADDR_ID, 0);
+      a.trans = TRANS_IDLE;
+    end
+    a = ahb_push(kind == 1, ADDR_LOAD, 0);
+    if (kind == 2)
+      a.size = 3'd1;
+    reset_behind(t, length);
+    ahb_wait(a);
+    if (a.address_edge != t.end_edge + gap)
+      fail($sformatf("%s: sampled %0d edges after the push", what, a.address_edge - t.end_edge));
+    if (kind == 2 && !a.error)
+      fail({what, ": OKAY to a halfword transfer"});
+    wait_crossing_out();
+    if (!lost_known)
+      lost_access_free++;
+    read_load(load, what);
+  endtask
+
+  // Writes behind a full FIFO on a slow clk, then a minimum reset of one kind
+  task automatic lost_full_fifo(bit bus, string what);
+    hnr_ahb_transfer writes[$];
+    hnr_ahb_transfer t;
+    logic [31:0] load;
+    logic [31:0] value;
+    logic [31:0] last_okay;
+    real nominal;
+    bit error;
+    write_expect(ADDR_FEAT_SHIFT, 0, 0, {what, ": set-up"});
+    read_expect(ADDR_FEAT_SHIFT, 0, 32'hF, {what, ": set-up"});
+    read_load(load, what);
+    nominal = clk_period;
+    @(posedge clk);
+    clk_period = SLOW_CLK_PERIOD;
+    wait_cycles(3);
+    @(posedge hclk);
+    #0.2;
+    for (int i = 0; i < 12; i++) begin
+      t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(i % 15 + 1));
+      writes.push_back(t);
+    end
+    repeat (random_range(6, 12)) @(posedge hclk);
+    #(0.4 + 0.001 * random_range(0, 4000));
+    if (bus)
+      pulse_bus_reset(2 * hclk_period);
+    else
+      pulse_engine_reset(2 * clk_period);
+    @(posedge clk);
+    clk_period = nominal;
+    ahb_wait(t);
+    wait_crossing_out();
+    last_okay = 0;
+    foreach (writes[i])
+      if (!writes[i].error && !writes[i].aborted)
+        last_okay = writes[i].data;
+    ahb_read(ADDR_FEAT_SHIFT, value, error);
+    if (bus) begin
+      if (value[3:0] === last_okay[3:0])
+        fail({what, ": hresetn dropped no write that got OKAY"});
+      $display("NOTE %s: FEAT_SHIFT %0d, last write with OKAY %0d, so writes with OKAY were dropped", what, value, last_okay);
+      expect_lost(0, what);
+    end else begin
+      if (lost_last_drops == 0)
+        fail({what, ": the bench counted no certain drop"});
+      $display("NOTE %s: %0d writes that got OKAY certainly dropped", what, lost_last_drops);
+      expect_lost(1, what);
+    end
+  endtask
+
+  task automatic run_lost_write();
+    hnr_ahb_transfer t;
+    logic [31:0] load;
+    real nominal;
+    start_up();
+    expect_lost(0, "after power-up");
+    read_expect(ADDR_LOAD, 0, 32'hFFFF_FFFF, "LOAD after power-up");
+
+    // Traffic without a reset never sets the flag
+    for (int i = 0; i < 10; i++)
+      void'(ahb_push(1, (i % 2) ? ADDR_CTRL : ADDR_FEAT_SHIFT, 32'(i & 2)));
+    expect_lost(0, "writes without a reset");
+
+    // A lone write, with rst_n and then hresetn swept across its passage through the FIFO
+    check_release_timing("before the sweep");
+    for (int offset = -6; offset < 48; offset++)
+      lost_sweep_point(0, offset);
+    for (int offset = -6; offset < 48; offset += 3)
+      lost_sweep_point(1, offset);
+    check_release_timing("after the sweep");
+    $display("NOTE lost sweep: rst_n %0d unchanged, %0d set; hresetn %0d cleared, %0d set",
+             lost_sweep_outcomes[0][0], lost_sweep_outcomes[0][1], lost_sweep_outcomes[1][0], lost_sweep_outcomes[1][1]);
+    if (lost_sweep_outcomes[0][0] == 0 || lost_sweep_outcomes[0][1] < 10 || lost_sweep_outcomes[1][1] != 0)
+      fail("lost sweep: the outcomes do not cover both values");
+
+    // LOAD accesses around J, with a minimum and a long rst_n
+    lost_access_free = 0;
+    for (int gap = 0; gap < 8; gap++) begin
+      lost_access_point(gap, gap % 3, 2 * clk_period);
+      lost_access_point(gap, (gap + 1) % 3, 4 * hclk_period);
+    end
+    if (lost_access_free > 0)
+      fail($sformatf("access sweep: %0d points left free", lost_access_free));
+
+    // Accesses that must not clear the flag
+    lost_set_flag("no clear");
+    t = ahb_push(0, ADDR_LOAD, 0);
+    t.trans = TRANS_IDLE;
+    t = ahb_push(1, ADDR_LOAD, 0);
+    t.trans = TRANS_BUSY;
+    t = ahb_push(0, ADDR_LOAD, 0);
+    t.select = 0;
+    t.other_waits = 2;
+    t = ahb_push(1, ADDR_LOAD, 0);
+    t.select = 0;
+    t.trans = TRANS_NONSEQ;
+    read_expect(ADDR_ID, id_value, 32'hFFFF_FFFF, "ID with the flag set");
+    read_expect(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL with the flag set");
+    write_expect(ADDR_FEAT_SHIFT, 32'h3, 0, "FEAT_SHIFT with the flag set");
+    read_expect(ADDR_FEAT_SHIFT, 32'h3, 32'hFFFF_FFFF, "FEAT_SHIFT with the flag set");
+    t = ahb_push(0, ADDR_LOAD + 17'd4, 0);
+    ahb_wait(t);
+    expect_lost(1, "after accesses that are not LOAD transfers");
+    expect_lost(0, "after the LOAD read that returned it");
+
+    // LOAD writes and a halfword read leave it, and only the word read that returns it clears it
+    lost_set_flag("LOAD writes");
+    write_expect(ADDR_LOAD, 0, 0, "LOAD write REQ = 0");
+    write_expect(ADDR_LOAD, 1, 0, "LOAD write REQ = 1");
+    t = ahb_push(0, ADDR_LOAD, 0);
+    t.size = 3'd1;
+    ahb_wait(t);
+    if (!t.error)
+      fail("halfword read of LOAD got OKAY");
+    t = ahb_push(1, ADDR_LOAD, 1);
+    t.size = 3'd0;
+    ahb_wait(t);
+    if (!t.error)
+      fail("byte write of LOAD got OKAY");
+    expect_lost(1, "after LOAD writes and a halfword read");
+    expect_lost(0, "after the word read that returned it");
+    wait_trusted_grant();
+    release_grant();
+
+    // rst_n with an empty FIFO leaves the flag as it is, and a set flag collects later losses
+    read_expect(ADDR_FEAT_SHIFT, 32'h0, 32'h0, "judge the FIFO empty");
+    hclk_phase();
+    pulse_engine_reset(2 * clk_period);
+    wait_crossing_out();
+    expect_lost(0, "rst_n with the FIFO empty, flag clear");
+    lost_set_flag("kept set");
+    read_expect(ADDR_FEAT_SHIFT, 32'h0, 32'h0, "judge the FIFO empty");
+    hclk_phase();
+    pulse_engine_reset(2 * clk_period);
+    wait_crossing_out();
+    expect_lost(1, "rst_n with the FIFO empty, flag set");
+    lost_set_flag("two losses");
+    lost_set_flag("two losses");
+    expect_lost(1, "two resets with losses");
+    expect_lost(0, "after two resets with losses");
+
+    // hresetn clears a set flag; the transfer sampled in the first cycle after the pin rises gets ERROR
+    lost_set_flag("hresetn");
+    hclk_phase();
+    avoid_edges();
+    hresetn = 0;
+    repeat (2) @(posedge hclk);
+    #1.0;
+    ahb_abort_in_reset = 0;
+    avoid_edges();
+    hresetn = 1;
+    t = ahb_push(0, ADDR_LOAD, 0);
+    ahb_wait(t);
+    if (!t.error || !t.bus_reset_at_address)
+      fail("LOAD read sampled in the first cycle after hresetn rose was performed");
+    ahb_abort_in_reset = 1;
+    expect_lost(0, "first LOAD read after hresetn");
+
+    // Writes behind a full FIFO
+    lost_full_fifo(0, "rst_n behind a full FIFO");
+    lost_full_fifo(1, "hresetn behind a full FIFO");
+
+    // The slave's own push of REQ = 1, still waiting: the clk side is held in reset by a slow clk
+    request_grant();
+    read_expect(ADDR_FEAT_SHIFT, 32'h0, 32'h0, "judge the FIFO empty");
+    read_load(load, "before the resend");
+    nominal = clk_period;
+    @(posedge clk);
+    clk_period = SLOW_CLK_PERIOD;
+    hclk_phase();
+    pulse_engine_reset(2 * clk_period);
+    @(posedge hclk);
+    while (cross_hclk)
+      @(posedge hclk);
+    expect_lost(0, "rst_n under the grant with the FIFO empty");
+    hclk_phase();
+    pulse_engine_reset(2 * clk_period);
+    @(posedge clk);
+    clk_period = nominal;
+    wait_crossing_out();
+    read_load(load, "resend waiting at rst_n");
+    if (load[2:0] !== 3'b101)
+      fail($sformatf("resend waiting at rst_n: LOAD %h, expected LOST and REQ set", load));
+    wait_trusted_grant();
+    release_grant();
+    expect_lost(0, "after the resend case");
+
+    $display("NOTE lost reference: J decisions %0d unchanged, %0d free, %0d set; LOAD reads %0d exact, %0d free; %0d certain drops",
+             lost_decisions[0], lost_decisions[1], lost_decisions[2], lost_reads_exact, lost_reads_free, lost_drops_certain);
+  endtask
+
+  // rst_n and hresetn together: the skew of the hresetn fall against the rst_n fall, each at its minimum
+  // length or longer, with a lost write and the flag set or clear before
+  task automatic lost_both_point(real skew, real engine_length, real bus_length, bit preset, bit first_access);
+    hnr_ahb_transfer t;
+    hnr_ahb_transfer u;
+    logic [31:0] load;
+    string what;
+    what = $sformatf("both resets, hresetn %0.2f ns after rst_n, lengths %0.2f and %0.2f ns", skew, engine_length, bus_length);
+    if (preset)
+      lost_set_flag(what);
+    else
+      read_load(load, what);
+    @(posedge hclk);
+    #0.2;
+    t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(1, 15)));
+    while (!t.done) begin
+      @(posedge hclk);
+      #0.1;
+    end
+    #0.2;
+    fork
+      begin
+        if (skew < 0)
+          #(-skew);
+        pulse_engine_reset(engine_length);
+      end
+      begin
+        if (skew > 0)
+          #(skew);
+        pulse_bus_reset(bus_length);
+      end
+    join
+    if (first_access) begin
+      // the first transfer after the later pin rises
+      ahb_abort_in_reset = 0;
+      u = ahb_push(0, ADDR_LOAD, 0);
+      ahb_wait(u);
+      ahb_abort_in_reset = 1;
+      if (u.bus_reset_at_address && !u.error)
+        fail({what, ": LOAD read sampled in bus reset got OKAY"});
+    end
+    wait_crossing_out();
+    expect_lost(0, what);
+    write_expect(ADDR_FEAT_SHIFT, 32'h5, 0, {what, ": write after"});
+    read_expect(ADDR_FEAT_SHIFT, 32'h5, 32'hF, {what, ": read after"});
+    expect_lost(0, {what, ": no late set"});
+  endtask
+
+  task automatic run_lost_both();
+    real skew;
+    start_up();
+    for (int i = 0; i < 44; i++) begin
+      skew = -14.0 + 0.73 * i + 0.001 * random_range(0, 300);
+      lost_both_point(skew, (i % 4 == 1) ? 3 * hclk_period : 2 * clk_period, (i % 4 == 3) ? 4 * hclk_period : 2 * hclk_period,
+                      i % 2 == 0, i % 3 == 0);
+    end
+    for (int i = 0; i < 4; i++) begin
+      // hresetn entirely inside a long rst_n, and rst_n entirely inside a long hresetn
+      lost_both_point(2.0 + 3.0 * i, 6 * hclk_period + 4.0, 2 * hclk_period, i % 2 == 0, 1);
+      lost_both_point(-(2.0 + 3.0 * i), 2 * clk_period, 8 * hclk_period, i % 2 == 1, 1);
+    end
+    lost_full_fifo(1, "hresetn behind a full FIFO");
+    $display("NOTE lost reference: J decisions %0d unchanged, %0d free, %0d set; LOAD reads %0d exact, %0d free",
+             lost_decisions[0], lost_decisions[1], lost_decisions[2], lost_reads_exact, lost_reads_free);
+  endtask
+
+  // Random AHB traffic and feature beats with frames disabled, and minimum resets of random kind at random
+  // points, some with the clk slowed so that writes pile up in the FIFO. The reference judges every LOAD
+  // read, and a read of 0 after a certain loss fails.
+  task automatic lost_traffic_burst(int count);
+    hnr_ahb_transfer t;
+    int pick;
+    for (int i = 0; i < count; i++) begin
+      pick = random_range(0, 11);
+      case (pick)
+        0, 1, 2: t = ahb_push(1, ADDR_FEAT_SHIFT, 32'(random_range(0, 15)));
+        3: t = ahb_push(1, ADDR_CTRL, 32'(random_range(0, 1) * 2));
+        4: t = ahb_push(0, ADDR_LOAD, 0);
+        5: t = ahb_push(1, ADDR_LOAD, 32'(random_range(0, 1)));
+        6, 7: t = ahb_push(1, ADDR_WINDOW + 17'(4 * random_range(0, 12287)), $urandom);
+        8: t = ahb_push(0, ADDR_FEAT_SHIFT, 0);
+        9: t = ahb_push(0, ADDR_FRAMES, 0);
+        10: t = ahb_push(0, ADDR_ID, 0);
+        default: begin
+          t = ahb_push(0, ADDR_LOAD, 0);
+          t.trans = TRANS_IDLE;
+        end
+      endcase
+    end
+  endtask
+
+  task automatic run_lost_traffic();
+    int kind;
+    int iterations;
+    bit slow;
+    real nominal;
+    real skew;
+    logic [31:0] load;
+    start_up();
+    stream_hops(8, 1 << 8, 10);
+    nominal = clk_period;
+    iterations = 48;
+    for (int i = 0; i < iterations; i++) begin
+      slow = random_range(0, 3) == 0;
+      kind = random_range(0, 9);
+      if (slow) begin
+        @(posedge clk);
+        clk_period = SLOW_CLK_PERIOD;
+      end
+      lost_traffic_burst(random_range(2, 16));
+      repeat (random_range(0, 12)) @(posedge hclk);
+      #(0.3 + 0.001 * random_range(0, 4400));
+      if (kind < 6) begin
+        pulse_engine_reset(2 * clk_period);
+      end else if (kind < 8) begin
+        pulse_bus_reset(2 * hclk_period);
+      end else begin
+        skew = 0.001 * random_range(-8000, 8000);
+        fork
+          begin
+            if (skew < 0)
+              #(-skew);
+            pulse_engine_reset(2 * clk_period);
+          end
+          begin
+            if (skew > 0)
+              #(skew);
+            pulse_bus_reset(2 * hclk_period);
+          end
+        join
+      end
+      if (slow) begin
+        @(posedge clk);
+        clk_period = nominal;
+      end
+      while (ahb_queue.size() > 0 || ahb_address_phase != null || ahb_data_phase != null)
+        @(posedge hclk);
+      wait_crossing_out();
+      if (random_range(0, 2) != 0)
+        read_load(load, "traffic");
+      if (kind < 8 && random_range(0, 3) == 0)
+        stream_hops(2, 1 << 8, 10);
+    end
+    write_expect(ADDR_LOAD, 0, 0, "release at the end");
+    read_load(load, "traffic end");
+    $display("NOTE lost traffic: J decisions %0d unchanged, %0d free, %0d set; LOAD reads %0d exact, %0d free; %0d certain drops",
+             lost_decisions[0], lost_decisions[1], lost_decisions[2], lost_reads_exact, lost_reads_free, lost_drops_certain);
+    if (lost_decisions[0] == 0 || lost_decisions[2] == 0 || lost_drops_certain == 0 || lost_reads_exact < 20)
+      fail("lost traffic: the resets did not meet every kind of FIFO state");
+  endtask
+
+
   // Main
 
   // A failed run ends 20 us after its first error rather than at the watchdog
@@ -2204,6 +2899,7 @@
     reset_scoreboard();
 
     ahb_trace = $test$plusargs("ahb_trace");
+    lost_trace = $test$plusargs("lost_trace");
     scramble = $test$plusargs("scramble");
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2220,6 +2916,9 @@
       "ahb": run_ahb();
       "resets": run_resets();
       "reset_sweep": run_reset_sweep();
+      "lost_write": run_lost_write();
+      "lost_both": run_lost_both();
+      "lost_traffic": run_lost_traffic();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("NOTE %0d hops checked, %0d gain beats (%0d gains at 0x0000 or 0xFFFF), %0d feature beats, longest OKAY wait %0d hclk",
