diff --git a/checks/gate/xprop_tb.sv b/checks/gate/xprop_tb.sv
index dee3a78..2d65506 100644
--- a/checks/gate/xprop_tb.sv
+++ b/checks/gate/xprop_tb.sv
@@ -119,6 +119,8 @@ module patina_xprop_tb;
   initial begin
     logic [15:0] id;
     logic [15:0] status;
+    logic [15:0] flags;
+    logic [15:0] irq_enable;
 
     #(RESET_START);
     $display("before reset: out_clk %b out_frame %b irq %b spi_miso %b out_data %h",
@@ -133,6 +135,8 @@ module patina_xprop_tb;
     #2us;
     spi_read(7'h00, id);
     spi_read(7'h02, status);
+    spi_read(7'h03, flags);
+    spi_read(7'h04, irq_enable);
     #1us;
     ping = 1'b1;
     #(10 * CLK_PERIOD);
@@ -141,15 +145,16 @@ module patina_xprop_tb;
 
     $display("reset %0.1f ns, %0d output samples after reset acted, %0d unknown, %0d not zero before valid",
              RESET_LENGTH, samples, unknown, nonzero);
-    $display("ID %h, STATUS %h", id, status);
+    $display("ID %h, STATUS %h, FLAGS %h, IRQ_ENABLE %h", id, status, flags, irq_enable);
     if (unknown == 0 && nonzero == 0)
       $display("PASS outputs known and out_data zero from reset on");
     else
       $error("FAIL outputs: %0d unknown, %0d not zero before valid", unknown, nonzero);
-    if (id === ID && !$isunknown(status))
-      $display("PASS SPI read after reset: ID %h", id);
+    // FLAGS and IRQ_ENABLE read all zero after reset, bit 5 of the metal fix included.
+    if (id === ID && !$isunknown(status) && flags === 16'h0000 && irq_enable === 16'h0000)
+      $display("PASS SPI read after reset: ID %h, FLAGS %h, IRQ_ENABLE %h", id, flags, irq_enable);
     else
-      $error("FAIL SPI read after reset: ID %h, STATUS %h", id, status);
+      $error("FAIL SPI read after reset: ID %h, STATUS %h, FLAGS %h, IRQ_ENABLE %h", id, status, flags, irq_enable);
     $finish;
   end
 endmodule
diff --git a/tb/patina_tb_pkg.sv b/tb/patina_tb_pkg.sv
index e410f0b..dd6110d 100644
--- a/tb/patina_tb_pkg.sv
+++ b/tb/patina_tb_pkg.sv
@@ -46,6 +46,7 @@ package patina_tb_pkg;
   localparam int FLAG_PING_OVERRUN = 2;
   localparam int FLAG_TAPER_BLOCKED = 3;
   localparam int FLAG_SENSOR_DONE = 4;
+  localparam int FLAG_REFILL_RESTART = 5;
 
   // ARITHMETIC
   function automatic int sat16(longint value);
diff --git a/tb/patina_x4_tb_pkg.sv b/tb/patina_x4_tb_pkg.sv
index afeb3f6..521a055 100644
--- a/tb/patina_x4_tb_pkg.sv
+++ b/tb/patina_x4_tb_pkg.sv
@@ -46,6 +46,7 @@ package patina_tb_pkg;
   localparam int FLAG_PING_OVERRUN = 2;
   localparam int FLAG_TAPER_BLOCKED = 3;
   localparam int FLAG_SENSOR_DONE = 4;
+  localparam int FLAG_REFILL_RESTART = 5;
 
   // ARITHMETIC
   function automatic int sat16(longint value);
diff --git a/tb/refill_restart.svh b/tb/refill_restart.svh
new file mode 100644
index 0000000..a4c48a2
--- /dev/null
+++ b/tb/refill_restart.svh
@@ -0,0 +1,215 @@
+  // REFILL RESTART FLAG
+  localparam logic [15:0] RESTART_FLAG = 16'h1 << FLAG_REFILL_RESTART;
+  localparam logic [15:0] OVERRUN_FLAG = 16'h1 << FLAG_PING_OVERRUN;
+  localparam logic [15:0] FIXED_FLAGS = 16'h003F;
+  localparam real SPI_START_PHASE = 0.3;      // frame start after a clk edge, in periods
+
+  longint irq_fall_cycle = 0;
+  always @(negedge irq)
+    irq_fall_cycle = cycle;
+
+  // Cycles from the rising in_clk that turns the digitizer on to the rising
+  // irq of the restart, from the ping at its pad to the rising irq of
+  // ping_overrun, and from the start of a W1C frame to the falling irq that
+  // it clears. The first trials measure them at the pins.
+  longint restart_delay;
+  longint overrun_delay;
+  longint clear_delay;
+
+  // Reset with the digitizer idle, so the timer stays unlocked until the
+  // digitizer is turned on again.
+  task automatic idle_reset();
+    digitizer_on = 1'b0;
+    while (word_index != 0 || driven_word != -1)
+      @(negedge in_clk);
+    chip_reset(RESET_CYCLES);
+  endtask
+
+  function automatic longint next_in_rise(input longint after);
+    return in_rise_cycle + IN_CLK_CYCLES * ((after - in_rise_cycle + IN_CLK_CYCLES - 1) / IN_CLK_CYCLES);
+  endfunction
+
+  // Word 0 leaves at the next falling in_clk, so the frame pair, and with it
+  // the lock, follows the given rising edge by a fixed number of cycles.
+  task automatic digitizer_on_at(input longint rise);
+    do begin
+      @(posedge in_clk);
+      #1;
+    end while (in_rise_cycle < rise);
+    if (in_rise_cycle != rise)
+      fail($sformatf("bench: digitizer turned on at the rising in_clk of cycle %0d, not %0d", in_rise_cycle, rise));
+    digitizer_on = 1'b1;
+  endtask
+
+  task automatic ping_at(input longint target);
+    do begin
+      @(posedge clk);
+      #(period_ns * 0.45);
+    end while (cycle < target);
+    if (cycle != target)
+      fail($sformatf("bench: ping for cycle %0d rose in cycle %0d", target, cycle));
+    ping = 1'b1;
+    fork
+      begin
+        repeat (32) @(posedge clk);
+        #(period_ns * 0.45);
+        ping = 1'b0;
+      end
+    join_none
+  endtask
+
+  // spi_transfer starts its frames with a jitter, so this write starts at a
+  // fixed phase instead, and the core takes it a fixed number of cycles later.
+  task automatic clear_flags_at(input longint start, input logic [15:0] bits);
+    logic [31:0] frame;
+    frame = {1'b1, 7'(FLAGS), 8'h00, bits};
+    while (spi_active)
+      #(SPI_HALF_NS);
+    spi_active = 1'b1;
+    spi_frames++;
+    do begin
+      @(posedge clk);
+      #(period_ns * SPI_START_PHASE);
+    end while (cycle < start);
+    if (cycle != start)
+      fail($sformatf("bench: W1C frame for cycle %0d started in cycle %0d", start, cycle));
+    spi_cs_n = 1'b0;
+    spi_mosi = frame[31];
+    #(SPI_HALF_NS);
+    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
+      spi_sclk = 1'b1;
+      #(SPI_HALF_NS);
+      spi_sclk = 1'b0;
+      if (edge_number < 32) begin
+        spi_mosi = frame[31 - edge_number];
+        #(SPI_HALF_NS);
+      end
+    end
+    #(SPI_HALF_NS);
+    spi_cs_n = 1'b1;
+    spi_mosi = 1'b0;
+    #(spi_gap_ns);
+    spi_active = 1'b0;
+  endtask
+
+  // MEASURED DELAYS
+  // A ping before the first lock starts a refill that the lock restarts. The
+  // flag is then cleared by a timed W1C, and a second ping sets ping_overrun.
+  task automatic measure_restart_delays();
+    longint ping_cycle;
+    longint rise;
+    longint start;
+    longint lock_cycle;
+    int rises;
+    bit seen;
+    idle_reset();
+    reg_write(IRQ_ENABLE, RESTART_FLAG);
+    reg_expect(IRQ_ENABLE, RESTART_FLAG, 16'hFFFF, "IRQ_ENABLE read-back of refill_restart alone");
+    send_ping(ping_cycle);
+    repeat (100) @(posedge clk);
+    reg_expect(STATUS, 16'h1 << STATUS_REFILL_BUSY, 16'h0007, "refill busy before the first lock");
+    reg_expect(FLAGS, 16'h0000, FIXED_FLAGS, "no flag for a ping before the first lock");
+    if (irq !== 1'b0)
+      fail($sformatf("irq %b before the first lock", irq));
+
+    rises = irq_rises;
+    rise = next_in_rise(cycle + 2 * IN_CLK_CYCLES);
+    digitizer_on_at(rise);
+    wait_irq(8 * IN_CLK_CYCLES, "refill_restart at the first lock", seen);
+    restart_delay = irq_rise_cycle - rise;
+    lock_cycle = frame_pair_cycle + SLOT_SYNC_CYCLES;
+    note($sformatf("refill_restart interrupt %0d cycles after the digitizer started, %0d after the lock",
+                   restart_delay, irq_rise_cycle - lock_cycle));
+    if (irq_rise_cycle < lock_cycle || irq_rise_cycle > lock_cycle + 4)
+      fail($sformatf("refill_restart interrupt in cycle %0d, the lock in cycle %0d", irq_rise_cycle, lock_cycle));
+    reg_expect(FLAGS, RESTART_FLAG, FIXED_FLAGS, "flags after the first lock restarted a refill");
+    reg_expect(STATUS, (16'h1 << STATUS_REFILL_BUSY) | (16'h1 << STATUS_LOCKED), 16'h0007,
+               "locked with the refill restarted");
+    if (irq_rises - rises != 1)
+      fail($sformatf("%0d interrupts from the first lock, expected one", irq_rises - rises));
+
+    start = cycle + 20;
+    clear_flags_at(start, RESTART_FLAG);
+    repeat (20) @(posedge clk);
+    clear_delay = irq_fall_cycle - start;
+    if (irq !== 1'b0 || irq_fall_cycle < start)
+      fail($sformatf("irq %b after the W1C of refill_restart", irq));
+    reg_expect(FLAGS, 16'h0000, FIXED_FLAGS, "W1C of refill_restart");
+
+    reg_write(IRQ_ENABLE, OVERRUN_FLAG);
+    start = cycle + 20;
+    ping_at(start);
+    wait_irq(40, "ping_overrun from a ping after the lock", seen);
+    overrun_delay = irq_rise_cycle - start;
+    reg_expect(FLAGS, OVERRUN_FLAG, FIXED_FLAGS, "a ping after the lock sets ping_overrun alone");
+    note($sformatf("W1C frame start to falling irq %0d cycles, ping to ping_overrun interrupt %0d cycles",
+                   clear_delay, overrun_delay));
+  endtask
+
+  // PING IN THE CYCLE OF THE LOCK
+  // offset 0 puts the ping's start term in the cycle of the lock, and -1 one
+  // cycle ahead of it, so the refill is busy at the lock. With a refill
+  // already busy, a ping in the lock's cycle sets both flags.
+  task automatic ping_with_lock(input int offset, input bit busy, input logic [15:0] expected);
+    longint ping_cycle;
+    longint rise;
+    string what;
+    what = $sformatf("ping %0d cycles from the lock, %s", offset, busy ? "refill busy" : "no refill busy");
+    idle_reset();
+    if (busy) begin
+      send_ping(ping_cycle);
+      repeat (100) @(posedge clk);
+    end
+    rise = next_in_rise(cycle + 4 * IN_CLK_CYCLES);
+    fork
+      digitizer_on_at(rise);
+      ping_at(rise + restart_delay - overrun_delay + 1 + offset);
+    join
+    repeat (100) @(posedge clk);
+    reg_expect(FLAGS, expected, FIXED_FLAGS, what);
+    reg_expect(STATUS, (16'h1 << STATUS_REFILL_BUSY) | (16'h1 << STATUS_LOCKED), 16'h0007, what);
+  endtask
+
+  // W1C AGAINST THE RESTART
+  // offset 0 puts the write in the cycle of the restart, where the event wins.
+  task automatic clear_with_restart(input int offset);
+    longint ping_cycle;
+    longint rise;
+    string what;
+    what = $sformatf("W1C of refill_restart %0d cycles from the restart", offset);
+    idle_reset();
+    send_ping(ping_cycle);
+    repeat (100) @(posedge clk);
+    rise = next_in_rise(cycle + clear_delay + 100);
+    fork
+      digitizer_on_at(rise);
+      clear_flags_at(rise + restart_delay - clear_delay + offset, RESTART_FLAG);
+    join
+    repeat (20) @(posedge clk);
+    reg_expect(FLAGS, offset > 0 ? 16'h0000 : RESTART_FLAG, FIXED_FLAGS, what);
+  endtask
+
+  task automatic test_refill_restart();
+    watchdog_cycles = cycle + 150_000;
+
+    // a lock with no refill busy
+    idle_reset();
+    reg_write(IRQ_ENABLE, 16'h003F);
+    reg_expect(IRQ_ENABLE, 16'h003F, 16'hFFFF, "IRQ_ENABLE read-back of 0x003F");
+    digitizer_on = 1'b1;
+    wait_lock("lock with no refill busy");
+    repeat (20) @(posedge clk);
+    reg_expect(FLAGS, 16'h0000, FIXED_FLAGS, "no flag at a lock with no refill busy");
+    if (irq !== 1'b0)
+      fail($sformatf("irq %b after a lock with no refill busy", irq));
+
+    measure_restart_delays();
+    ping_with_lock(-1, 1'b0, RESTART_FLAG);
+    ping_with_lock(0, 1'b0, 16'h0000);
+    ping_with_lock(1, 1'b0, 16'h0000);
+    ping_with_lock(0, 1'b1, RESTART_FLAG | OVERRUN_FLAG);
+    clear_with_restart(-1);
+    clear_with_restart(0);
+    clear_with_restart(1);
+    digitizer_on = 1'b1;
+  endtask
diff --git a/tb/refill_restart_check.svh b/tb/refill_restart_check.svh
new file mode 100644
index 0000000..817efa2
--- /dev/null
+++ b/tb/refill_restart_check.svh
@@ -0,0 +1,27 @@
+// The register file forms the flag's set term itself, so it must equal the
+// generator's restart in every cycle. Bound into reg_file, it is elaborated
+// on the RTL alone, since the netlists keep no reg_file instance.
+module refill_restart_check (
+  input logic clk,
+  input logic rst_n,
+  input logic flag_set,
+  input logic generator_restart
+);
+
+  // Registers are unknown until the first reset.
+  bit reset_seen = 1'b0;
+  always @(negedge rst_n)
+    reset_seen <= 1'b1;
+
+  set_term_is_restart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+                                        flag_set == generator_restart)
+    else $error("refill_restart set term %b, generator restart %b", flag_set, generator_restart);
+
+endmodule
+
+bind reg_file refill_restart_check u_refill_restart_check (
+  .clk               (clk),
+  .rst_n             (rst_n),
+  .flag_set          (flag_events[5]),
+  .generator_restart (u_weight_gen.lock_start)
+);
diff --git a/tb/spi_host.svh b/tb/spi_host.svh
index 09e34c9..e4131f7 100644
--- a/tb/spi_host.svh
+++ b/tb/spi_host.svh
@@ -102,8 +102,8 @@
 
   task automatic reg_read(input int address, output logic [15:0] data);
     spi_transfer({1'b0, 7'(address), 8'h00, 16'h0000}, 32, 50.0, data);
-    if (address == FLAGS && data[5] !== 1'b0)
-      fail($sformatf("FLAGS reads %h, bit 5 set on a part without the metal fix", data));
+    if (address == FLAGS && data[15:6] !== '0)
+      fail($sformatf("FLAGS reads %h, with an unused bit set", data));
   endtask
 
   task automatic reg_expect(input int address, input logic [15:0] expected, input logic [15:0] mask,
@@ -118,7 +118,7 @@
   task automatic check_registers(input string what, input bit whole_taper);
     for (int address = 0; address < 128; address++)
       if (shadow_known[address] && (whole_taper || address < TAPER || address % 9 == 0))
-        reg_expect(address, shadow[address], (address == CONTROL || address == IRQ_ENABLE) ? 16'h001F : 16'hFFFF,
+        reg_expect(address, shadow[address], address == CONTROL ? 16'h001F : address == IRQ_ENABLE ? 16'h003F : 16'hFFFF,
                    what);
   endtask
 
diff --git a/tb/tests.svh b/tb/tests.svh
index 25eba8a..d149fb9 100644
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -617,8 +617,9 @@
 
     wait_irq(REFILL_LIMIT + LOCK_AFTER_PING, "refill with the first lock", seen);
     check_lock_restart("refill with the first lock", ping_cycle, lock_cycle);
-    reg_expect(FLAGS, 16'h1 << FLAG_REFILL_DONE, 16'h001F, "flags after a refill restarted by the first lock");
-    reg_write(FLAGS, 16'h1 << FLAG_REFILL_DONE);
+    reg_expect(FLAGS, (16'h1 << FLAG_REFILL_DONE) | (16'h1 << FLAG_REFILL_RESTART), 16'h003F,
+               "flags after a refill restarted by the first lock");
+    reg_write(FLAGS, (16'h1 << FLAG_REFILL_DONE) | (16'h1 << FLAG_REFILL_RESTART));
     reg_expect(STATUS, 16'h0001, 16'h0007, "locked, output not yet valid, refill done");
     valid_period = first_period_after_reset + 14;
     if (last_period_done >= valid_period - 2)
@@ -717,16 +718,16 @@
 
     wait_irq(REFILL_LIMIT, "refill with a relock", seen);
     check_lock_restart("refill with a relock", ping_cycle, relock_cycle);
-    reg_expect(FLAGS, (16'h1 << FLAG_FRAME_MISS) | (16'h1 << FLAG_REFILL_DONE), 16'h001F,
-               "flags after a relock during a refill");
-    reg_write(FLAGS, (16'h1 << FLAG_FRAME_MISS) | (16'h1 << FLAG_REFILL_DONE));
+    reg_expect(FLAGS, (16'h1 << FLAG_FRAME_MISS) | (16'h1 << FLAG_REFILL_DONE) | (16'h1 << FLAG_REFILL_RESTART),
+               16'h003F, "flags after a relock during a refill");
+    reg_write(FLAGS, (16'h1 << FLAG_FRAME_MISS) | (16'h1 << FLAG_REFILL_DONE) | (16'h1 << FLAG_REFILL_RESTART));
     reg_expect(STATUS, 16'h0001, 16'h0007, "relocked, output not yet valid, refill done");
 
     // reopening with the new set
     expect_start(moved_period + 14, SET_ROUNDING);
     wait_checked_frames(2, 18 * PERIOD_CYCLES);
     reg_expect(STATUS, 16'h0003, 16'h0003, "locked and valid after the relock");
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "no flag after the reopening");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "no flag after the reopening");
     if (irq_rises - rises != 1)
       fail($sformatf("%0d refill interrupts from the ping before the relock, expected one", irq_rises - rises));
   endtask
@@ -883,7 +884,7 @@
     release_reset();
     #1000;
     check_registers("after a reset in mid-traffic", 1'b0);
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "flags after a reset in mid-traffic");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "flags after a reset in mid-traffic");
     reg_expect(STATUS, 16'h0000, 16'h0006, "refill and output after a reset in mid-traffic");
     program_set(SET_CLAMPED, 1'b1);
     reg_write(IRQ_ENABLE, 16'h1 << FLAG_REFILL_DONE);
@@ -946,7 +947,7 @@
     #1000;
     reg_expect(ID, ID_VALUE, 16'hFFFF, "first frame 1 us after reset");
     check_registers("reset values", 1'b0);
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "flags after reset");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "flags after reset");
 
     // No port takes a transfer while its logic is in reset.
     @(posedge clk);
@@ -1008,7 +1009,7 @@
     end
 
     check_registers("after the reset sweeps", 1'b0);
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "flags after the reset sweeps");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "flags after the reset sweeps");
 
     // rst_n in each cycle of a group, so one reset falls in the cycle of the
     // lanes' beam, whose registers must clear at once
@@ -1038,7 +1039,7 @@
     chip_reset(RESET_CYCLES);
     reg_expect(ID, ID_VALUE, 16'hFFFF, "ID");
     check_registers("reset values", 1'b1);
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "flags after reset");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "flags after reset");
     reg_expect(SENSOR, 16'h0000, 16'h8000, "no sensor result after reset");
 
     // unmapped and read-only addresses
@@ -1130,9 +1131,10 @@
     if (irq !== 1'b0)
       fail("irq high with no flag set");
 
-    // A part without the metal fix has no IRQ_ENABLE[5], so a host reads 0 there.
+    // A host tells a part with the metal fix by reading IRQ_ENABLE[5] back.
     reg_write(IRQ_ENABLE, 16'h003F);
-    reg_expect(IRQ_ENABLE, 16'h001F, 16'hFFFF, "IRQ_ENABLE read-back of 0x003F");
+    reg_expect(IRQ_ENABLE, 16'h003F, 16'hFFFF, "IRQ_ENABLE read-back of 0x003F");
+    test_refill_restart();
   endtask
 
   // SENSOR
@@ -1231,3 +1233,5 @@
     end
     check_test_mode();
   endtask
+
+  `include "refill_restart.svh"
diff --git a/tb/tests_x4.svh b/tb/tests_x4.svh
index 7c17678..51cee9d 100644
--- a/tb/tests_x4.svh
+++ b/tb/tests_x4.svh
@@ -777,8 +777,9 @@
 
     wait_irq(REFILL_LIMIT + LOCK_AFTER_PING, "refill with the first lock", seen);
     check_lock_restart("refill with the first lock", ping_cycle, lock_cycle);
-    reg_expect(FLAGS, 16'h1 << FLAG_REFILL_DONE, 16'h001F, "flags after a refill restarted by the first lock");
-    reg_write(FLAGS, 16'h1 << FLAG_REFILL_DONE);
+    reg_expect(FLAGS, (16'h1 << FLAG_REFILL_DONE) | (16'h1 << FLAG_REFILL_RESTART), 16'h003F,
+               "flags after a refill restarted by the first lock");
+    reg_write(FLAGS, (16'h1 << FLAG_REFILL_DONE) | (16'h1 << FLAG_REFILL_RESTART));
     reg_expect(STATUS, 16'h0001, 16'h0007, "locked, output not yet valid, refill done");
     valid_period = first_period_after_reset + 14;
     if (last_period_done >= valid_period - 2)
@@ -871,16 +872,16 @@
 
     wait_irq(REFILL_LIMIT, "refill with a relock", seen);
     check_lock_restart("refill with a relock", ping_cycle, relock_cycle);
-    reg_expect(FLAGS, (16'h1 << FLAG_FRAME_MISS) | (16'h1 << FLAG_REFILL_DONE), 16'h001F,
-               "flags after a relock during a refill");
-    reg_write(FLAGS, (16'h1 << FLAG_FRAME_MISS) | (16'h1 << FLAG_REFILL_DONE));
+    reg_expect(FLAGS, (16'h1 << FLAG_FRAME_MISS) | (16'h1 << FLAG_REFILL_DONE) | (16'h1 << FLAG_REFILL_RESTART),
+               16'h003F, "flags after a relock during a refill");
+    reg_write(FLAGS, (16'h1 << FLAG_FRAME_MISS) | (16'h1 << FLAG_REFILL_DONE) | (16'h1 << FLAG_REFILL_RESTART));
     reg_expect(STATUS, 16'h0001, 16'h0007, "relocked, output not yet valid, refill done");
 
     // reopening with the new set
     expect_start(moved_period + 14, SET_ROUNDING);
     wait_checked_frames(2, 18 * PERIOD_CYCLES);
     reg_expect(STATUS, 16'h0003, 16'h0003, "locked and valid after the relock");
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "no flag after the reopening");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "no flag after the reopening");
     if (irq_rises - rises != 1)
       fail($sformatf("%0d refill interrupts from the ping before the relock, expected one", irq_rises - rises));
 
@@ -930,7 +931,7 @@
     release_reset();
     #1000;
     check_registers("after a reset in mid-traffic", 1'b0);
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "flags after a reset in mid-traffic");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "flags after a reset in mid-traffic");
     reg_expect(STATUS, 16'h0000, 16'h0006, "refill and output after a reset in mid-traffic");
     program_set(SET_CLAMPED, 1'b1);
     reg_write(IRQ_ENABLE, 16'h1 << FLAG_REFILL_DONE);
@@ -993,7 +994,7 @@
     #1000;
     reg_expect(ID, ID_VALUE, 16'hFFFF, "first frame 1 us after reset");
     check_registers("reset values", 1'b0);
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "flags after reset");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "flags after reset");
 
     // No port takes a transfer while its logic is in reset.
     @(posedge clk);
@@ -1055,7 +1056,7 @@
     end
 
     check_registers("after the reset sweeps", 1'b0);
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "flags after the reset sweeps");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "flags after the reset sweeps");
 
     // rst_n in each cycle of a group, so one reset falls in the cycle of the
     // lanes' beam, whose registers must clear at once
@@ -1085,7 +1086,7 @@
     chip_reset(RESET_CYCLES);
     reg_expect(ID, ID_VALUE, 16'hFFFF, "ID");
     check_registers("reset values", 1'b1);
-    reg_expect(FLAGS, 16'h0000, 16'h001F, "flags after reset");
+    reg_expect(FLAGS, 16'h0000, 16'h003F, "flags after reset");
     reg_expect(SENSOR, 16'h0000, 16'h8000, "no sensor result after reset");
 
     // unmapped and read-only addresses
@@ -1177,9 +1178,10 @@
     if (irq !== 1'b0)
       fail("irq high with no flag set");
 
-    // A part without the metal fix has no IRQ_ENABLE[5], so a host reads 0 there.
+    // A host tells a part with the metal fix by reading IRQ_ENABLE[5] back.
     reg_write(IRQ_ENABLE, 16'h003F);
-    reg_expect(IRQ_ENABLE, 16'h001F, 16'hFFFF, "IRQ_ENABLE read-back of 0x003F");
+    reg_expect(IRQ_ENABLE, 16'h003F, 16'hFFFF, "IRQ_ENABLE read-back of 0x003F");
+    test_refill_restart();
   endtask
 
   // SENSOR
@@ -1511,3 +1513,5 @@
     if (words_25k < RATE_FRAMES * WORDS_PER_FRAME / 8)
       fail($sformatf("only %0d of the words checked would differ with the delays of 25 kHz", words_25k));
   endtask
+
+  `include "refill_restart.svh"
