--- a/tb/mfnr_tb.sv
+++ b/tb/mfnr_tb.sv
@@ -50,6 +50,8 @@
   realtime pclk_period = 10.0;
   realtime pclk_start  = 3.1;
   bit      clocks_on   = 1'b0;
+  realtime clk_pause   = 0;  // clk stays low this much longer after its next falling edge
+  realtime pclk_delay  = 0;  // the next low phase of pclk is this much longer
 
   logic clk     = 1'b0;
   logic pclk    = 1'b0;
@@ -61,6 +63,10 @@
     forever begin
       #(clk_period / 2) clk = 1'b1;
       #(clk_period / 2) clk = 1'b0;
+      if (clk_pause > 0) begin
+        #(clk_pause);
+        clk_pause = 0;
+      end
     end
   end
 
@@ -70,7 +76,8 @@
     forever begin
       pclk = 1'b1;
       #(pclk_period / 2) pclk = 1'b0;
-      #(pclk_period / 2);
+      #(pclk_period / 2 + pclk_delay);
+      pclk_delay = 0;
     end
   end
 
@@ -333,6 +340,12 @@
   longint last_transfer  = 0;
   longint last_input     = 0;
   longint tile_starts [$];
+  int     break_requests  = 0;    // beats still to be sent with a broken rule
+  bit     break_offered   = 1'b0;
+  longint breaks_accepted = 0;
+  longint break_edges [$];        // clk edge of each broken beat taken, counted as clk_cycle counts
+  realtime break_time     = 0;    // time of the clk edge that took the last broken beat
+  bit     idle_tags_wrong = 1'b0; // every tag wrong on the port while no beat is offered
 
   always @(posedge clk) begin
     bit holding;
@@ -343,7 +356,14 @@
     if (drive_restart) begin
       drive_restart = 1'b0;
       holding = 1'b0;
+      break_offered = 1'b0;
     end else if (s_axis_tvalid && s_axis_tready) begin
+      if (break_offered) begin
+        break_offered = 1'b0;
+        breaks_accepted++;
+        break_edges.push_back(clk_cycle + 1);
+        break_time = $realtime;
+      end
       strip = drive_strips[0];
       if (drive_position % (strip_frames[strip] * 64) == 0) tile_starts.push_back(clk_cycle);
       beats_accepted++;
@@ -359,12 +379,24 @@
     if (!holding) begin
       if (drive_strips.size() != 0 && drive_position != drive_stop && random_below(100) >= stall_percent) begin
         beat = in_beats[strip_in_first[drive_strips[0]] + drive_position];
+        // A reserved bit breaks a rule without changing the samples.
+        if (break_requests > 0) begin
+          beat[15] = 1'b1;
+          break_requests--;
+          break_offered = 1'b1;
+        end
         s_axis_tvalid <= 1'b1;
         s_axis_tdata <= beat[63:0];
         s_axis_tuser <= beat[69:64];
         s_axis_tlast <= beat[70];
       end else begin
         s_axis_tvalid <= 1'b0;
+        if (idle_tags_wrong && drive_strips.size() != 0) begin
+          beat = in_beats[strip_in_first[drive_strips[0]] + drive_position];
+          s_axis_tdata <= beat[63:0] | 64'h8000_0000_0000_8000;
+          s_axis_tuser <= beat[69:64] ^ 6'b10_0001;
+          s_axis_tlast <= !beat[70];
+        end
       end
     end
   end
@@ -483,6 +515,9 @@
   // Called at a rising pclk edge. Outputs change a tenth of a cycle after the edge and inputs are
   // taken at the edge. An access that the APB reset holds up is abandoned at the first edge after
   // presetn rises, as a master in the same reset domain would do.
+  longint write_clk_count = 0;  // clk edges before the pclk edge that completed the last write
+  int     write_count     = 0;
+
   task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit slverr, output bit done);
     bit reset_met;
@@ -507,6 +542,10 @@
         done = 1'b1;
         rdata = apb_prdata;
         slverr = apb_pslverr;
+        if (write) begin
+          write_clk_count = clk_cycle;
+          write_count++;
+        end
         if ($isunknown(apb_pslverr) || !write && $isunknown(apb_prdata)) begin
           fail($sformatf("APB access to %02h completed with unknown apb_prdata or apb_pslverr", address));
         end
@@ -524,6 +563,39 @@
     apb_penable = 1'b0;
   endtask
 
+  // A master that holds its access until it sees apb_pready high, through an APB reset as well.
+  // Gives the pclk edges that released the reset and completed the write, as pclk_edges counts them.
+  task automatic apb_write_held(input logic [7:0] address, input logic [31:0] wdata,
+                                output longint release_edge, output longint done_edge);
+    #(0.1 * pclk_period);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = address;
+    apb_pwdata = wdata;
+    @(posedge pclk);
+    #(0.1 * pclk_period);
+    apb_penable = 1'b1;
+
+    release_edge = -1;
+    done_edge = -1;
+    for (int i = 0; i < POLL_LIMIT; i++) begin
+      @(posedge pclk);
+      if (apb_release) release_edge = pclk_edges;
+      if (apb_pready === 1'b1 && !apb_window) begin
+        done_edge = pclk_edges;
+        write_clk_count = clk_cycle;
+        write_count++;
+        if (apb_pslverr !== 1'b0) fail($sformatf("held write to %02h ended with apb_pslverr %b", address, apb_pslverr));
+        break;
+      end
+    end
+    if (done_edge < 0) fail($sformatf("held write to %02h never saw apb_pready", address));
+    #(0.1 * pclk_period);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
   task automatic apb_write(logic [7:0] address, logic [31:0] data);
     logic [31:0] rdata;
     bit slverr;
@@ -668,6 +740,531 @@
     repeat (400) @(posedge clk);
   endtask
 
+  // TAG_ERR CLEAR
+  // Times are counted from the pclk edge that completes the clear's write, in clk edges after it.
+  localparam int BREAK_LIMIT = 20000;  // clk cycles for a broken beat to be taken
+
+  task automatic wait_breaks_taken(longint target);
+    for (int i = 0; i < BREAK_LIMIT && breaks_accepted < target; i++) @(negedge clk);
+    if (breaks_accepted < target) begin
+      fail("a beat with a broken rule was not taken");
+      finish_run();
+    end
+  endtask
+
+  // Marks the next beats on offer of a running stream.
+  task automatic send_breaks(int count);
+    longint target;
+
+    @(negedge clk);
+    target = breaks_accepted + count;
+    break_requests += count;
+    wait_breaks_taken(target);
+  endtask
+
+  // The input stops at a beat inside a frame, and release_beats then offers a few beats at a time.
+  // The block keeps s_axis_tready high while it waits, so each beat is taken one edge after it is
+  // offered.
+  task automatic hold_input();
+    int ready_cycles;
+
+    @(negedge clk);
+    drive_stop = drive_position + 1;
+    while (s_axis_tvalid || drive_position != drive_stop) @(negedge clk);
+    ready_cycles = 0;
+    for (int i = 0; i < BREAK_LIMIT && ready_cycles < 16; i++) begin
+      @(negedge clk);
+      ready_cycles = s_axis_tready === 1'b1 ? ready_cycles + 1 : 0;
+    end
+    if (ready_cycles < 16) fail("s_axis_tready stayed low with the input held inside a frame");
+  endtask
+
+  function automatic void release_beats(int count, int broken);
+    break_requests = broken;
+    drive_stop = drive_position + count;
+  endfunction
+
+  task automatic take_breaks(int count);
+    longint target;
+
+    @(negedge clk);
+    target = breaks_accepted + count;
+    release_beats(count, count);
+    wait_breaks_taken(target);
+  endtask
+
+  function automatic int clear_read_edges();
+    int edges;
+
+    edges = int'($ceil(5.0 * clk_period / pclk_period));
+    return edges > 3 ? edges : 3;
+  endfunction
+
+  // Called as the clear's write returns. The read's setup phase starts at the first pclk edge that
+  // is at least 5 clk and 3 pclk cycles after the write.
+  task automatic read_status_after_clear(output logic [31:0] status);
+    repeat (clear_read_edges() - 1) @(posedge pclk);
+    read_status(status);
+  endtask
+
+  task automatic clear_tag_err(output logic [31:0] status);
+    apb_write(ADDR_STATUS, TAG_ERR);
+    read_status_after_clear(status);
+  endtask
+
+  task automatic expect_tag_err(bit expected, string what);
+    logic [31:0] status;
+
+    read_status_settled(status);
+    if (((status & TAG_ERR) != 0) != expected) begin
+      fail($sformatf("%s: STATUS.TAG_ERR is %0d, expected %0d", what, !expected, expected));
+    end
+  endtask
+
+  // One break for each trial, at a clk edge that moves across the clear's window from trial to
+  // trial. The first pass sets the flag before each clear, the second leaves it as the last trial
+  // left it. Breaks before one edge must be cleared and breaks at or after it kept, and that edge
+  // must be 2 to 4 clk cycles after the write.
+  task automatic sweep_clear_window(int span, string what);
+    bit cleared [int];
+    bit kept [int];
+    int lead;
+    int offset;
+    int threshold;
+    int last_cleared;
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+
+    lead = int'($floor(2.0 * pclk_period / clk_period)) - 3;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int step = 0; step < span; step++) begin
+        if (pass == 0) take_breaks(1);
+        break_edges.delete();
+        @(posedge pclk);
+        fork
+          apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+          begin
+            repeat (lead + step) @(negedge clk);
+            release_beats(1, 1);
+          end
+        join
+        wait_breaks_taken(breaks_accepted + longint'(1 - break_edges.size()));
+        if (!done) fail($sformatf("%s: a clear of STATUS.TAG_ERR was not completed", what));
+        offset = int'(break_edges[0] - write_clk_count);
+        read_status_settled(status);
+        if ((status & TAG_ERR) != 0) kept[offset] = 1'b1;
+        else cleared[offset] = 1'b1;
+      end
+    end
+
+    // Either set may be empty on a faulty design, and the messages then say so.
+    if (kept.num() == 0) begin
+      fail($sformatf("%s: all %0d breaks around a clear were cleared, none kept", what, 2 * span));
+    end else begin
+      threshold = 1000;
+      foreach (kept[o]) if (o < threshold) threshold = o;
+      foreach (cleared[o]) begin
+        if (o >= threshold) begin
+          fail($sformatf("%s: a break %0d clk cycles after a clear's write was cleared, one at %0d cycles was kept",
+                         what, o, threshold));
+        end
+      end
+      if (threshold < 2 || threshold > 4) begin
+        fail($sformatf("%s: the first break that a clear keeps is %0d clk cycles after its write, outside 2 to 4",
+                       what, threshold));
+      end
+    end
+    if (cleared.num() == 0) fail($sformatf("%s: all %0d breaks around a clear were kept, none cleared", what, 2 * span));
+    for (int o = 0; o <= 6; o++) begin
+      if (!cleared.exists(o) && !kept.exists(o)) fail($sformatf("%s: no trial had its break %0d clk cycles after the write", what, o));
+    end
+    if (kept.num() != 0 && cleared.num() != 0) begin
+      last_cleared = -1000;
+      foreach (cleared[o]) if (o > last_cleared) last_cleared = o;
+      $display("%s: breaks up to %0d clk cycles after the clear's write were cleared, from %0d on kept, over %0d trials",
+               what, last_cleared, threshold, 2 * span);
+    end
+  endtask
+
+  // Breaks in three clk cycles in a row, 2 to 4 cycles after the write, cover every cycle in which
+  // the clear may take effect, so the flag may never read 0.
+  task automatic flood_clear_window(string what);
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+
+    take_breaks(1);
+    break_edges.delete();
+    @(posedge pclk);
+    fork
+      begin
+        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+        read_status_after_clear(status);
+      end
+      begin
+        repeat (2) @(posedge pclk);
+        release_beats(3, 3);
+      end
+    join
+    wait_breaks_taken(breaks_accepted + longint'(3 - break_edges.size()));
+    if (break_edges[0] != write_clk_count + 2 || break_edges[2] != write_clk_count + 4) begin
+      fail($sformatf("%s: the bench could not place breaks 2 to 4 clk cycles after a clear's write (%0d to %0d)",
+                     what, break_edges[0] - write_clk_count, break_edges[2] - write_clk_count));
+    end
+    if ((status & TAG_ERR) == 0) begin
+      fail($sformatf("%s: STATUS.TAG_ERR read 0 after a clear although a rule was broken in every cycle of its window",
+                     what));
+    end
+    expect_tag_err(1'b1, $sformatf("%s, breaks in every cycle of a clear's window", what));
+  endtask
+
+  // Clears back to back, with a break between each two after the first has acted and before the
+  // next can. The last clear must leave 0, and a later break must stay.
+  task automatic back_to_back_clears(int count, string what);
+    longint edges [$];
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+    int first;
+
+    take_breaks(1);
+    break_edges.delete();
+    @(posedge pclk);
+    first = write_count;
+    fork
+      begin
+        for (int i = 0; i < count; i++) begin
+          apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+          if (!done) fail($sformatf("%s: a clear of STATUS.TAG_ERR was not completed", what));
+        end
+        read_status_after_clear(status);
+      end
+      for (int i = 1; i < count; i++) begin
+        wait (write_count == first + i);
+        edges.push_back(write_clk_count);
+        repeat (2) @(posedge clk);
+        @(negedge clk);
+        release_beats(1, 1);
+      end
+    join
+    edges.push_back(write_clk_count);
+    for (int i = 0; i < count - 1; i++) begin
+      if (i >= break_edges.size() || break_edges[i] < edges[i] + 4 || break_edges[i] >= edges[i + 1] + 2) begin
+        fail($sformatf("%s: the bench could not place a break between clears %0d and %0d", what, i + 1, i + 2));
+      end
+    end
+    if ((status & TAG_ERR) != 0) begin
+      fail($sformatf("%s: STATUS.TAG_ERR reads 1 after %0d clears back to back with a break between each two",
+                     what, count));
+    end
+    take_breaks(1);
+    expect_tag_err(1'b1, $sformatf("%s, a break after clears back to back", what));
+    repeat (3) @(posedge pclk);
+    repeat (100) @(posedge clk);
+    expect_tag_err(1'b1, $sformatf("%s, a break after clears back to back, read again later", what));
+  endtask
+
+  // The strip on offer is held inside a frame while the clear is tried at the specified clocks and
+  // at both ends of the clock ratio. The last clear is made with the input idle.
+  task automatic check_clear_timing();
+    logic [31:0] status;
+    realtime period;
+    realtime periods [3];
+    int spans [3];
+
+    period = pclk_period;
+    periods = '{period, 2.0 * clk_period, 50.0};
+    spans = '{20, 14, 12};
+    wait_beats_accepted(beats_accepted + 200);
+    hold_input();
+    for (int i = 0; i < 3; i++) clear_at_pclk(periods[i], spans[i]);
+    @(posedge pclk);
+    pclk_period = period;
+    repeat (4) @(posedge pclk);
+    clear_tag_err(status);
+    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR still reads 1 at the bound after a write of 1 to it, input held");
+    @(negedge clk);
+    drive_stop = -1;
+  endtask
+
+  // The pclk period changes at a quiet point. The generator takes it at its next half cycle.
+  task automatic clear_at_pclk(realtime period, int span);
+    string what;
+
+    @(posedge pclk);
+    pclk_period = period;
+    repeat (4) @(posedge pclk);
+    what = $sformatf("pclk %0.4f ns", period);
+    sweep_clear_window(span, what);
+    flood_clear_window(what);
+    back_to_back_clears(4, what);
+  endtask
+
+  // CLEAR LIMITS
+  // Edges from a clear's completing edge to the first read setup that the bound of 5 clk periods
+  // plus 3 pclk periods covers.
+  function automatic int clear_bound_edges();
+    return int'($ceil((5.0 * clk_period + 3.0 * pclk_period) / pclk_period - 1.0e-6));
+  endfunction
+
+  // Called as the clear's write returns.
+  task automatic read_status_at_bound(output logic [31:0] status);
+    repeat (clear_bound_edges() - 1) @(posedge pclk);
+    read_status(status);
+  endtask
+
+  task automatic clear_at_bound(output logic [31:0] status);
+    apb_write(ADDR_STATUS, TAG_ERR);
+    read_status_at_bound(status);
+  endtask
+
+  realtime clk_rise = 0;
+  always @(posedge clk) clk_rise = $realtime;
+
+  // The input is held inside a frame of a running strip, at a beat whose tags are correct.
+  task automatic hold_strip_start();
+    logic [31:0] status;
+
+    wait_status(BUSY, 32'h0, 100, "a transfer to end before a strip");
+    read_status_settled(status);
+    if ((status & QUEUED) == 0) begin
+      program_set(0);
+      commit();
+    end
+    queue_strip(0);
+    wait_beats_accepted(beats_accepted + 4);
+    hold_input();
+  endtask
+
+  // The flag is set and cleared once for each pclk phase and each group of reads. The reads of a
+  // group are back to back, with setup phases 2, 4 and 6 or 3, 5 and 7 pclk edges after the edge
+  // that completes the clear. pclk moves against clk by a share of a clk period at each trial.
+  task automatic sweep_clear_reads(int phases, string what);
+    int bound;
+    int first_zero;
+    int first_min;
+    int first_max;
+    realtime phase;
+    realtime phase_min;
+    realtime phase_max;
+    bit zero_seen;
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+
+    bound = clear_bound_edges();
+    first_min = 100;
+    first_max = -1;
+    phase_min = pclk_period;
+    phase_max = 0;
+    for (int trial = 0; trial < phases; trial++) begin
+      @(posedge pclk);
+      pclk_delay = clk_period / phases;
+      first_zero = 100;
+      for (int start = 2; start <= 3; start++) begin
+        take_breaks(1);
+        expect_tag_err(1'b1, $sformatf("%s, a break before a clear", what));
+        @(posedge pclk);
+        phase = $realtime - clk_rise;
+        if (phase < phase_min) phase_min = phase;
+        if (phase > phase_max) phase_max = phase;
+        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+        if (!done || slverr) fail($sformatf("%s: a clear of STATUS.TAG_ERR did not complete", what));
+        repeat (start) @(posedge pclk);
+        zero_seen = 1'b0;
+        for (int offset = start; offset <= start + 4; offset += 2) begin
+          apb_access(1'b0, ADDR_STATUS, 32'h0, status, slverr, done);
+          if (!done || slverr) fail($sformatf("%s: a read of STATUS did not complete", what));
+          if ((status & TAG_ERR) == 0) begin
+            zero_seen = 1'b1;
+            if (offset < first_zero) first_zero = offset;
+          end else begin
+            if (zero_seen) fail($sformatf("%s: STATUS.TAG_ERR read 1 again, %0d pclk edges after a clear, with no break since", what, offset));
+            if (offset >= bound) begin
+              fail($sformatf("%s: STATUS.TAG_ERR reads 1 in a read whose setup starts %0d pclk edges after a clear, at or past the bound of %0d",
+                             what, offset, bound));
+            end
+          end
+        end
+      end
+      if (first_zero < first_min) first_min = first_zero;
+      if (first_zero > first_max) first_max = first_zero;
+    end
+    if (first_max == 100) begin
+      fail($sformatf("%s: no read up to 7 pclk edges after a clear gave STATUS.TAG_ERR 0", what));
+    end else begin
+      $display("%s: the first read of STATUS.TAG_ERR as 0 starts %0d to %0d pclk edges after the clear's write, over %0d pclk phases (%0.3f to %0.3f ns after a clk edge), bound %0d",
+               what, first_min, first_max, phases, phase_min, phase_max, bound);
+    end
+  endtask
+
+  // A beat with correct tags, taken at each clk edge in turn across the clear's window, with the
+  // flag set before each clear. The clear must always leave 0.
+  task automatic sweep_clean_beats(int span);
+    bit seen [int];
+    int lead;
+    int offset;
+    longint accepted;
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+
+    lead = int'($floor(2.0 * pclk_period / clk_period)) - 3;
+    for (int step = 0; step < span; step++) begin
+      take_breaks(1);
+      @(posedge pclk);
+      accepted = beats_accepted;
+      fork
+        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+        begin
+          repeat (lead + step) @(negedge clk);
+          release_beats(1, 0);
+        end
+      join
+      for (int i = 0; i < BREAK_LIMIT && beats_accepted == accepted; i++) @(negedge clk);
+      if (beats_accepted == accepted) begin
+        fail("a beat with correct tags was not taken");
+        finish_run();
+      end
+      if (!done) fail("a clear of STATUS.TAG_ERR with a correct beat near it did not complete");
+      offset = int'(last_input + 1 - write_clk_count);
+      seen[offset] = 1'b1;
+      read_status_settled(status);
+      if ((status & TAG_ERR) != 0) begin
+        fail($sformatf("STATUS.TAG_ERR reads 1 after a clear, with a correct beat taken %0d clk cycles after its write",
+                       offset));
+      end
+    end
+    for (int o = 0; o <= 6; o++) begin
+      if (!seen.exists(o)) fail($sformatf("no trial took its correct beat %0d clk cycles after the clear's write", o));
+    end
+    $display("correct beats taken around a clear: cleared at every offset, over %0d trials", span);
+  endtask
+
+  // The idle port carries every kind of wrong tag while the clear acts.
+  task automatic clear_with_wrong_tags();
+    logic [71:0] beat;
+    logic [31:0] status;
+
+    take_breaks(1);
+    @(negedge clk);
+    idle_tags_wrong = 1'b1;
+    repeat (16) @(negedge clk);
+    beat = in_beats[strip_in_first[drive_strips[0]] + drive_position];
+    if (s_axis_tvalid !== 1'b0 || s_axis_tlast === beat[70] || s_axis_tuser[0] === beat[64]) begin
+      fail("the bench could not put wrong tags on the idle input for a clear");
+    end
+    expect_tag_err(1'b1, "a break before a clear with wrong tags on the idle port");
+    clear_at_bound(status);
+    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear with wrong tags on the idle port");
+    @(negedge clk);
+    idle_tags_wrong = 1'b0;
+  endtask
+
+  // clk stops low from the clear's setup phase until the request has fallen, so the request is
+  // lost. The repeated clear must act.
+  task automatic clear_with_clk_stopped();
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+    longint edges;
+
+    take_breaks(1);
+    expect_tag_err(1'b1, "a break before a clear with clk stopped");
+    @(posedge pclk);
+    clk_pause = 3.5 * pclk_period;
+    apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+    if (!done || slverr) fail("a clear with clk stopped did not complete");
+    edges = clk_cycle;
+    @(posedge pclk);
+    if (clk_cycle != edges || clk_cycle != write_clk_count) fail("the bench could not stop clk while a clear's request was high");
+    wait (clk_pause == 0);
+    repeat (8) @(posedge clk);
+    expect_tag_err(1'b1, "a clear written while clk was stopped");
+    clear_at_bound(status);
+    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear repeated once clk ran again");
+  endtask
+
+  // COMMIT_ERR clears at once and TAG_ERR within the bound, seen by reads back to back from the
+  // write's completing edge.
+  task automatic clear_both_flags();
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+    int bound;
+
+    take_breaks(1);
+    commit();
+    commit();
+    read_status_settled(status);
+    if ((status & (TAG_ERR | COMMIT_ERR)) != (TAG_ERR | COMMIT_ERR)) begin
+      fail($sformatf("STATUS reads %08h, not both TAG_ERR and COMMIT_ERR, before a write of 0x300", status));
+    end
+    bound = clear_bound_edges();
+    @(posedge pclk);
+    apb_access(1'b1, ADDR_STATUS, TAG_ERR | COMMIT_ERR, rdata, slverr, done);
+    if (!done || slverr) fail("a write of 0x300 to STATUS did not complete");
+    for (int offset = 0; offset <= bound + 1; offset += 2) begin
+      apb_access(1'b0, ADDR_STATUS, 32'h0, status, slverr, done);
+      if (!done || slverr) fail("a read of STATUS after a write of 0x300 did not complete");
+      if ((status & COMMIT_ERR) != 0) begin
+        fail($sformatf("STATUS.COMMIT_ERR reads 1 in a read whose setup starts %0d pclk edges after a write of 0x300", offset));
+      end
+      if (offset >= bound && (status & TAG_ERR) != 0) begin
+        fail($sformatf("STATUS.TAG_ERR reads 1 in a read whose setup starts %0d pclk edges after a write of 0x300", offset));
+      end
+    end
+  endtask
+
+  // The firmware's sequence at a strip boundary. The next strip's commit is withheld, so the input
+  // stalls at its first beat. The flag is read after the lag, cleared, read at the bound, and the
+  // next strip then committed.
+  task automatic clear_between_strips();
+    logic [31:0] status;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+    int last;
+
+    last = strip_in_count[drive_strips[0]] - 1;
+    queue_strip(0);
+    @(negedge clk);
+    drive_stop = last;
+    while (s_axis_tvalid || drive_position != last) @(negedge clk);
+    repeat (16) @(negedge clk);
+    clear_at_bound(status);
+    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear, input held before a strip's last beat");
+
+    take_breaks(1);
+    while ($realtime < break_time + clk_period + 3.0 * pclk_period) @(negedge clk);
+    @(posedge pclk);
+    apb_access(1'b0, ADDR_STATUS, 32'h0, status, slverr, done);
+    if (!done || slverr) fail("a read of STATUS after a strip's last beat did not complete");
+    if ((status & TAG_ERR) == 0) fail("STATUS.TAG_ERR reads 0 after the lag from a break on a strip's last beat");
+    if (drive_position != 0 || s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0) begin
+      fail("the input did not stall at the first beat of a strip with no commit");
+    end
+    clear_at_bound(status);
+    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear, input stalled at a strip's first beat");
+
+    // The next strip's first frame has correct tags.
+    @(negedge clk);
+    drive_stop = 64;
+    program_set(0);
+    commit();
+    while (s_axis_tvalid || drive_position != 64) @(negedge clk);
+    read_status_settled(status);
+    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 after a clear and a strip's first frame with correct tags");
+  endtask
+
   // TESTS
   task automatic test_plain(bit tag_error_expected);
     power_on();
@@ -772,6 +1369,7 @@
 
     // The queued set serves the next strip, and the waiting commit then fills the queue.
     queue_strip(0);
+    check_clear_timing();
     finish_streams();
     wait_status(BUSY, 32'h0, 100, "the waiting commit to reach the queue");
     read_status_settled(data);
@@ -781,23 +1379,87 @@
 
   task automatic test_malformed();
     logic [31:0] data;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+    realtime period;
 
     test_plain(1'b1);
-    apb_write(ADDR_STATUS, STATUS_BITS);
+
+    // Writes that leave TAG_ERR
+    apb_write(ADDR_STATUS, STATUS_BITS & ~TAG_ERR);
+    apb_write(ADDR_STATUS, 32'h0);
+    read_status_settled(data);
+    if ((data & TAG_ERR) == 0) fail("a write of 0 to STATUS.TAG_ERR cleared it");
+    apb_write(ADDR_CTRL, TAG_ERR);
+    apb_write(ADDR_SET + 8'h4, TAG_ERR);
+    @(posedge pclk);
+    apb_access(1'b1, ADDR_STATUS + 8'h1, TAG_ERR, rdata, slverr, done);
+    if (!done || !slverr) fail("a misaligned write to STATUS did not end with apb_pslverr");
     read_status_settled(data);
-    if ((data & TAG_ERR) == 0) fail("a write to STATUS cleared TAG_ERR, which only the core reset clears");
+    if ((data & TAG_ERR) == 0) fail("a write of 1 to bit 8 of another register, or to a misaligned STATUS address, cleared TAG_ERR");
+
+    // Clear with COMMIT_ERR set, the second commit made while BUSY
+    program_set(0);
+    commit();
+    commit();
+    clear_tag_err(data);
+    if ((data & TAG_ERR) != 0) fail("STATUS.TAG_ERR still reads 1 at the bound after a write of 1 to it");
+    if ((data & COMMIT_ERR) == 0) fail("clearing STATUS.TAG_ERR cleared COMMIT_ERR, or the commit while BUSY did not set it");
+
+    // The strip again on the queued set breaks its rules after the clear.
+    queue_strip(0);
+    finish_streams();
+    read_status_settled(data);
+    if ((data & TAG_ERR) == 0) fail("the strip's broken rules after a clear did not set STATUS.TAG_ERR again");
+    apb_write(ADDR_STATUS, COMMIT_ERR);
+    read_status_settled(data);
+    if ((data & TAG_ERR) == 0) fail("clearing STATUS.COMMIT_ERR cleared TAG_ERR");
+    if ((data & COMMIT_ERR) != 0) fail("writing 1 to STATUS.COMMIT_ERR did not clear it");
+
     fork
       pulse_rst_n();
       wait_core_release();
     join
     read_status_settled(data);
     if ((data & TAG_ERR) != 0) fail("STATUS.TAG_ERR is still set after the core reset");
+
+    // A clear of every STATUS bit while TAG_ERR is 0
+    apb_write(ADDR_STATUS, STATUS_BITS);
+    read_status_after_clear(data);
+    if ((data & (TAG_ERR | COMMIT_ERR)) != 0) fail($sformatf("STATUS reads %08h after a clear of every bit", data));
+
+    // Clears at their limits, on two more strips. The first is held in its first frame, whose tags
+    // are correct, and the second follows the firmware's sequence at the boundary.
+    hold_strip_start();
+    sweep_clean_beats(12);
+    clear_with_wrong_tags();
+    clear_with_clk_stopped();
+    sweep_clear_reads(6, $sformatf("pclk %0.4f ns", pclk_period));
+    period = pclk_period;
+    @(posedge pclk);
+    pclk_period = 2.0 * clk_period;
+    repeat (4) @(posedge pclk);
+    sweep_clear_reads(8, $sformatf("pclk %0.4f ns", pclk_period));
+    @(posedge pclk);
+    pclk_period = period;
+    repeat (4) @(posedge pclk);
+    clear_between_strips();
+    clear_both_flags();
+    @(negedge clk);
+    drive_stop = -1;
+    finish_streams();
+    check_final_status(1'b1);
   endtask
 
   task automatic test_core_reset();
     longint point;
     longint discarded;
     longint accepted;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+    int first;
 
     power_on();
     queue_strip(0);
@@ -846,6 +1508,42 @@
     join
     finish_streams();
     check_final_status(1'b0);
+
+    // The core reset falls 1 to 4 clk edges after a clear's write, with TAG_ERR set. The strip
+    // starts again on its set each time.
+    queue_strip(0);
+    software(0, 0);
+    for (int offset = 0; offset < 4; offset++) begin
+      wait_beats_accepted(beats_accepted + 64);
+      send_breaks(1);
+      expect_tag_err(1'b1, "a break before the core reset");
+      @(posedge pclk);
+      first = write_count;
+      fork
+        begin
+          apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+          if (!done) fail("a clear before the core reset was not completed");
+        end
+        begin
+          wait (write_count == first + 1);
+          repeat (offset) @(posedge clk);
+          fork
+            pulse_rst_n();
+            begin
+              do @(posedge clk); while (!core_window);
+              drop_streams();
+              queue_strip(0);
+            end
+          join
+        end
+      join
+      wait_core_release();
+      expect_tag_err(1'b0, $sformatf("the core reset %0d clk edges after a clear's write", offset + 1));
+      send_breaks(1);
+      expect_tag_err(1'b1, $sformatf("a break after the core reset %0d clk edges after a clear's write", offset + 1));
+    end
+    finish_streams();
+    check_final_status(1'b1);
   endtask
 
   task automatic test_apb_reset();
@@ -854,6 +1552,8 @@
     bit slverr;
     bit done;
     longint point;
+    longint release_edge;
+    longint done_edge;
 
     power_on();
     queue_strip(0);
@@ -901,6 +1601,89 @@
     commit();
     finish_streams();
     check_final_status(1'b0);
+
+    // TAG_ERR across the APB reset, on one more strip
+    program_set(0);
+    commit();
+    queue_strip(0);
+    wait_beats_accepted(beats_accepted + 64);
+    send_breaks(1);
+    expect_tag_err(1'b1, "a break before the APB reset");
+    pulse_presetn();
+    wait_apb_release();
+    expect_tag_err(1'b1, "the APB reset alone with TAG_ERR set");
+
+    // A clear cut off by the reset
+    fork
+      pulse_presetn();
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+        if (done) fail("a write to STATUS completed while the APB reset was in effect");
+      end
+    join
+    wait_apb_release();
+    expect_tag_err(1'b1, "a clear cut off by the APB reset");
+
+    // A clear whose write completes just before presetn falls takes effect once.
+    @(posedge pclk);
+    fork
+      begin
+        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+        if (!done) fail("a clear just before the APB reset was not completed");
+      end
+      begin
+        @(posedge pclk);
+        pulse_presetn();
+      end
+    join
+    wait_apb_release();
+    expect_tag_err(1'b0, "a clear completed as presetn fell");
+    send_breaks(1);
+    expect_tag_err(1'b1, "a break after a clear completed as presetn fell");
+
+    // A clear that the master holds across the APB reset completes in the first cycle after the
+    // release, and clears.
+    fork
+      pulse_presetn();
+      begin
+        @(posedge pclk);
+        @(posedge pclk);
+        apb_write_held(ADDR_STATUS, TAG_ERR, release_edge, done_edge);
+      end
+    join
+    if (release_edge < 0 || done_edge != release_edge + 1) begin
+      fail($sformatf("a write held across the APB reset completed at pclk edge %0d, the reset released at edge %0d",
+                     done_edge, release_edge));
+    end
+    read_status_at_bound(data);
+    if ((data & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear held across the APB reset");
+    send_breaks(1);
+    expect_tag_err(1'b1, "a break after a clear held across the APB reset");
+
+    // Clears whose access phase ends at the first or second pclk edge after presetn falls, before
+    // the internal reset, complete and clear.
+    for (int fall = 1; fall <= 2; fall++) begin
+      @(posedge pclk);
+      fork
+        begin
+          apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
+          if (!done || slverr) fail($sformatf("a clear ending %0d pclk edges after presetn fell did not complete", fall));
+        end
+        begin
+          if (fall == 1) @(posedge pclk);
+          #(0.3 * pclk_period) presetn = 1'b0;
+          #(4 * pclk_period) presetn = 1'b1;
+        end
+      join
+      wait_apb_release();
+      expect_tag_err(1'b0, $sformatf("a clear ending %0d pclk edges after presetn fell", fall));
+      send_breaks(1);
+      expect_tag_err(1'b1, $sformatf("a break after a clear ending %0d pclk edges after presetn fell", fall));
+    end
+    finish_streams();
+    check_final_status(1'b1);
   endtask
 
   task automatic test_both_resets();
