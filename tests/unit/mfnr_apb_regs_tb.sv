`timescale 1ns/1ps

// Unit bench of the APB registers and the configuration crossing, with both resets.
module mfnr_apb_regs_tb;
  import mfnr_pkg::*;

  localparam logic [7:0] ADDR_CTRL     = 8'h00;
  localparam logic [7:0] ADDR_STATUS   = 8'h04;
  localparam logic [7:0] ADDR_FRAMES   = 8'h08;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h0C;
  localparam logic [7:0] ADDR_SHRINK   = 8'h10;
  localparam logic [7:0] ADDR_NOISE0   = 8'h14;

  localparam logic [31:0] BUSY       = 32'h001;
  localparam logic [31:0] QUEUED     = 32'h002;
  localparam logic [31:0] ACTIVE     = 32'h004;
  localparam logic [31:0] TAG_ERR    = 32'h100;
  localparam logic [31:0] COMMIT_ERR = 32'h200;

  localparam int POLL_LIMIT = 200;

  // CLOCKS AND RESETS
  real clk_ns  = 0.8888;
  real pclk_ns = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic clock_stopped = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    fork
      forever begin
        #(clk_ns / 2);
        clk = !clk && !clock_stopped;
      end
      begin
        #(pclk_ns * 0.37);
        forever #(pclk_ns / 2) pclk = !pclk;
      end
    join
  end

  mfnr_reset_sync u_reset_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (1'b0),
    .rst_n       (core_rst_n),
    .port_rst_n  ()
  );

  mfnr_reset_sync u_reset_apb (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (1'b0),
    .rst_n       (apb_rst_n),
    .port_rst_n  ()
  );

  // DESIGN
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  mfnr_cfg_t   cfg_next;
  logic        cfg_next_valid;
  logic        cfg_take = 1'b0;
  logic        cfg_active;
  logic        tag_break = 1'b0;
  logic        tag_err = 1'b0;
  logic        tag_clear;

  mfnr_apb_regs dut (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .port_prst_n    (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .cfg_next       (cfg_next),
    .cfg_next_valid (cfg_next_valid),
    .cfg_take       (cfg_take),
    .cfg_active     (cfg_active),
    .tag_err        (tag_err),
    .tag_clear      (tag_clear)
  );

  // INPUT UNIT'S FLAG
  // The input unit holds TAG_ERR from a broken rule until tag_clear or the
  // core reset; a break in the clearing cycle wins.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      tag_err <= 1'b0;
    end else if (tag_break) begin
      tag_err <= 1'b1;
    end else if (tag_clear) begin
      tag_err <= 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("[%0t] %s", $realtime, message);
    errors++;
  endtask

  // CORE
  // The core takes the queued set whenever it wants one and holds it as active.
  int        wanted = 0;
  mfnr_cfg_t taken [$];

  always @(negedge clk) begin
    cfg_take = (wanted > 0) && cfg_next_valid && core_rst_n;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_active <= 1'b0;
    end else if (cfg_take) begin
      cfg_active <= 1'b1;
      taken.push_back(cfg_next);
      wanted--;
    end
  end

  // APB MASTER
  logic [31:0] read_data;
  logic        read_err;

  task automatic apb_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    read_err  = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data, input logic err = 1'b0);
    apb_access(1'b1, addr, data);
    if (read_err !== err) begin
      fail($sformatf("write %02x: pslverr %b, expected %b", addr, read_err, err));
    end
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1,
                           input logic err = 1'b0);
    apb_access(1'b0, addr, '0);
    if (read_err !== err || (read_data & mask) !== (expected & mask)) begin
      fail($sformatf("read %02x: %08x pslverr %b, expected %08x pslverr %b", addr, read_data, read_err,
                     expected & mask, err));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    int polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, '0);
      polls++;
    end while ((read_data & mask) !== value && polls < POLL_LIMIT);
    if (polls == POLL_LIMIT) begin
      fail($sformatf("STATUS %08x never reached %08x under mask %08x", read_data, value, mask));
    end
  endtask

  // CONFIGURATION SETS
  function automatic mfnr_cfg_t set_of(input int seed);
    mfnr_cfg_t set;
    int unsigned value;
    value = $urandom(seed);
    set = '0;
    set.frames_m1 = 3'($urandom);
    set.cols      = 4'($urandom);
    set.rows      = 8'($urandom);
    set.shrink    = 8'($urandom);
    for (int p = 0; p < 4; p++) begin
      set.noise_scale[p]  = 16'($urandom);
      set.noise_offset[p] = 16'($urandom);
    end
    return set;
  endfunction

  task automatic write_set(input mfnr_cfg_t set);
    write_reg(ADDR_FRAMES, {29'h1234567, set.frames_m1});
    write_reg(ADDR_GEOMETRY, {16'hABCD, set.rows, 4'h9, set.cols});
    write_reg(ADDR_SHRINK, {24'h55AA55, set.shrink});
    for (int p = 0; p < 4; p++) begin
      write_reg(ADDR_NOISE0 + 8'(4 * p), {set.noise_offset[p], set.noise_scale[p]});
    end
  endtask

  task automatic check_set(input mfnr_cfg_t set);
    check_reg(ADDR_FRAMES, {29'b0, set.frames_m1});
    check_reg(ADDR_GEOMETRY, {16'b0, set.rows, 4'b0, set.cols});
    check_reg(ADDR_SHRINK, {24'b0, set.shrink});
    for (int p = 0; p < 4; p++) begin
      check_reg(ADDR_NOISE0 + 8'(4 * p), {set.noise_offset[p], set.noise_scale[p]});
    end
  endtask

  task automatic commit();
    write_reg(ADDR_CTRL, 32'h1);
  endtask

  // The core takes one set, which must be the expected one.
  task automatic take_set(input mfnr_cfg_t expected, input string where);
    int waited = 0;
    wanted = 1;
    while (taken.size() == 0 && waited < 2000) begin
      @(negedge pclk);
      waited++;
    end
    repeat (10) @(negedge pclk);
    wanted = 0;
    if (taken.size() != 1) begin
      fail($sformatf("%s: core took %0d sets, expected one", where, taken.size()));
    end else if (taken[0] !== expected) begin
      fail($sformatf("%s: core took %h, expected %h", where, taken[0], expected));
    end
    taken.delete();
  endtask

  // Nothing is in flight or queued, and nothing arrives later.
  task automatic check_idle(input string where);
    repeat (20) @(negedge pclk);
    wait_status(BUSY | QUEUED, '0);
    repeat (20) @(negedge pclk);
    check_reg(ADDR_STATUS, '0, BUSY | QUEUED);
    if (cfg_next_valid || taken.size() != 0) begin
      fail($sformatf("%s: a set arrived that was not committed", where));
    end
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(pclk_ns * 0.6);
    presetn = 1'b1;
  endtask

  // MONITORS
  always @(posedge pclk) begin
    if (apb_rst_n === 1'b0 && apb_pready !== 1'b0) begin
      fail("apb_pready high in reset");
    end
  end

  logic core_rst_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_seen && core_rst_n !== 1'b1 && cfg_next_valid === 1'b1) begin
      fail("queued set held in core reset");
    end
    core_rst_seen <= core_rst_n !== 1'b1;
  end

  // TESTS
  mfnr_cfg_t set_a;
  mfnr_cfg_t set_b;

  initial begin
    #(pclk_ns * 2.3);
    apb_reset(4);
    core_reset(8);
    #(pclk_ns * 3);
    repeat (3) @(negedge pclk);

    // reset values, read-back and errors
    check_set(CFG_RESET);
    check_reg(ADDR_STATUS, '0);
    check_reg(ADDR_CTRL, '0);
    set_a = set_of(1);
    write_set(set_a);
    check_set(set_a);
    write_reg(8'h24, '1, 1'b1);
    write_reg(8'h09, '1, 1'b1);
    write_reg(8'hFC, '1, 1'b1);
    check_reg(8'h24, '0, '1, 1'b1);
    check_reg(8'h0A, '0, '1, 1'b1);
    check_reg(8'hFC, '0, '1, 1'b1);
    check_set(set_a);

    // commit and take
    commit();
    wait_status(BUSY | QUEUED | ACTIVE, QUEUED);
    if (cfg_next !== set_a) begin
      fail("queued set differs from the committed one");
    end
    take_set(set_a, "first commit");
    wait_status(BUSY | QUEUED | ACTIVE, ACTIVE);

    // commit while busy, then writes between commit and arrival
    set_b = set_of(2);
    write_set(set_b);
    commit();
    commit();
    check_reg(ADDR_STATUS, COMMIT_ERR, COMMIT_ERR);
    write_set(set_of(3));
    wait_status(BUSY | QUEUED, QUEUED);
    write_reg(ADDR_STATUS, ~COMMIT_ERR);
    check_reg(ADDR_STATUS, COMMIT_ERR, COMMIT_ERR);
    write_reg(ADDR_STATUS, COMMIT_ERR);
    check_reg(ADDR_STATUS, '0, COMMIT_ERR);
    take_set(set_b, "commit with shadow writes after it");

    // a commit waits while the queue is full
    set_a = set_of(4);
    write_set(set_a);
    commit();
    wait_status(BUSY | QUEUED, QUEUED);
    set_b = set_of(5);
    write_set(set_b);
    commit();
    repeat (30) @(negedge pclk);
    check_reg(ADDR_STATUS, BUSY | QUEUED, BUSY | QUEUED);
    take_set(set_a, "full queue, first");
    wait_status(BUSY | QUEUED, QUEUED);
    take_set(set_b, "full queue, second");
    check_idle("full queue");

    // a core reset alone asks for the committed set again
    set_a = set_of(6);
    write_set(set_a);
    commit();
    wait_status(BUSY | QUEUED, QUEUED);
    core_reset(8);
    wait_status(BUSY | QUEUED | ACTIVE, QUEUED);
    take_set(set_a, "core reset with a queued set");
    core_reset(8);
    wait_status(BUSY | QUEUED | ACTIVE, QUEUED);
    take_set(set_a, "core reset with an active set");
    check_idle("core reset");

    // a core reset in each clk cycle of a transfer
    for (int delay = 0; delay < 64; delay += 1) begin
      set_a = set_of(100 + delay);
      write_set(set_a);
      commit();
      repeat (delay) @(posedge clk);
      core_reset(8);
      wait_status(BUSY | QUEUED, QUEUED);
      take_set(set_a, $sformatf("core reset %0d cycles after a commit", delay));
      check_idle($sformatf("core reset %0d cycles after a commit", delay));
    end

    // APB writes while the core is held in reset
    rst_n = 1'b0;
    set_a = set_of(7);
    write_set(set_a);
    commit();
    commit();
    check_reg(ADDR_STATUS, BUSY | COMMIT_ERR, BUSY | QUEUED | COMMIT_ERR);
    write_reg(ADDR_STATUS, COMMIT_ERR);
    write_set(set_of(8));
    repeat (10) @(negedge pclk);
    rst_n = 1'b1;
    wait_status(BUSY | QUEUED, QUEUED);
    take_set(set_a, "commit during a core reset");
    check_idle("commit during a core reset");

    // an access that starts in an APB reset completes after it
    fork
      apb_reset(4);
      begin
        @(negedge pclk);
        apb_access(1'b0, ADDR_SHRINK, '0);
        if (read_data !== {24'b0, CFG_RESET.shrink} || apb_rst_n !== 1'b1) begin
          fail("access that started in the APB reset");
        end
      end
    join
    wait (apb_rst_n === 1'b1);

    // a commit while the acknowledge of the previous one is still high
    set_a = set_of(10);
    write_set(set_a);
    commit();
    wait (dut.ack_reg === 1'b1);
    clock_stopped = 1'b1;
    repeat (10) @(negedge pclk);
    write_set(set_of(11));
    commit();
    check_reg(ADDR_STATUS, BUSY | QUEUED | COMMIT_ERR, BUSY | QUEUED | COMMIT_ERR);
    clock_stopped = 1'b0;
    write_reg(ADDR_STATUS, COMMIT_ERR);
    take_set(set_a, "commit while acknowledged");
    check_idle("commit while acknowledged");

    // an APB reset in each pclk cycle of a transfer: the set arrives whole or not at all
    for (int delay = 0; delay < 10; delay++) begin
      set_a = set_of(200 + delay);
      write_set(set_a);
      commit();
      repeat (delay) @(posedge pclk);
      #(pclk_ns * 0.1 * (delay % 7));
      apb_reset(4);
      wait (apb_rst_n === 1'b1);
      apb_access(1'b0, ADDR_FRAMES, '0);
      if (read_data !== {29'b0, CFG_RESET.frames_m1} || read_err) begin
        fail("first access after the APB reset");
      end
      check_set(CFG_RESET);
      check_reg(ADDR_STATUS, '0, BUSY | COMMIT_ERR);
      repeat (10) @(negedge pclk);
      apb_access(1'b0, ADDR_STATUS, '0);
      if (read_data & QUEUED) begin
        take_set(set_a, $sformatf("APB reset %0d cycles after a commit", delay));
      end
      check_idle($sformatf("APB reset %0d cycles after a commit", delay));

      // the committed set is now absent, so a core reset waits for a commit
      core_reset(8);
      check_idle("core reset after an APB reset");
      commit();
      wait_status(BUSY | QUEUED, QUEUED);
      take_set(CFG_RESET, "commit of the reset values");
    end

    // both resets together at the longer minimum
    set_a = set_of(9);
    write_set(set_a);
    commit();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #((clk_ns * 8 > pclk_ns * 4) ? clk_ns * 9 : pclk_ns * 5);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait (apb_rst_n === 1'b1);
    check_set(CFG_RESET);
    check_idle("both resets");
    check_reg(ADDR_STATUS, '0);
    write_set(set_a);
    commit();
    wait_status(BUSY | QUEUED, QUEUED);
    take_set(set_a, "commit after both resets");

    // TAG_ERR: a write of 0 to bit 8 leaves it, a write of 1 clears it
    @(negedge clk);
    tag_break = 1'b1;
    @(negedge clk);
    tag_break = 1'b0;
    wait_status(TAG_ERR, TAG_ERR);
    repeat (5) @(negedge pclk);
    check_reg(ADDR_STATUS, TAG_ERR, TAG_ERR);
    write_reg(ADDR_STATUS, ~TAG_ERR);
    repeat (5) @(negedge pclk);
    check_reg(ADDR_STATUS, TAG_ERR, TAG_ERR);

    // The clear is not acknowledged, so it needs pclk at most half of clk.
    if (pclk_ns >= 2 * clk_ns) begin
      write_reg(ADDR_STATUS, TAG_ERR);
      wait_status(TAG_ERR, '0);
      @(negedge clk);
      tag_break = 1'b1;
      @(negedge clk);
      tag_break = 1'b0;
      wait_status(TAG_ERR, TAG_ERR);
    end else begin
      $display("pclk %.1f ns is faster than half of clk %.1f ns: the clear by a write is not run", pclk_ns, clk_ns);
    end

    // TAG_ERR until the core reset
    core_reset(8);
    wait_status(TAG_ERR, '0);
    take_set(set_a, "after the TAG_ERR test");
    check_idle("end");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(pclk_ns * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
