Mutants on the six-lane RTL
===========================

Sign-off's mutants check (``make mutants``) draws 30 mutants over all modules and
20 more in control logic, and runs the testbench's eight runs on each.

The first draw passed its bars with seven survivors (26 of 30 and 16 of 20
caught, 874 s at four jobs). Two of them got a better test, and the other five
change nothing that the specification defines at the ports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Answer
   * - covariance, bit 1 of the exponent length stuck at 1
     - New ``config`` case: a weak frame (samples shifted right by 9) whose exponent sits where the bit matters. Caught: range 128016 becomes 128017.
   * - T1 bit 7 of the snapshot stuck at 1
     - Same case with T1 = 0x620, just under the up chirp's ratio 1536 l1 / noise = 1649.6. With 0x6A0 the record is empty. Caught.
   * - order_freq, ``held`` cleared early
     - ``held`` only feeds ``eig_ready``, which acts only when the solver is done, and the solver needs at least 7,008 cycles after a load against under 1,000 for order_freq. No port change.
   * - SRAM 1 read enable in test mode
     - Adds reads only while ``test_mode`` is high, where the SRAMs' data is undefined. Writes stay blocked.
   * - peak_in, order queue's full test dropped
     - A k-induction proof (SBY, smtbmc with yices and z3) on a scratch copy shows the queue is never full when a packet is decided, so the test is redundant.
   * - SRAM 6 enabled every cycle
     - Extra reads of the same address, never used. Power only.
   * - angle unit 3's bit register always enabled
     - The 22 live bits of every round overwrite the register before any replay while ``test_mode`` is low.

After the new case the draw catches 28 of 3   0 and 17 of 20 (654 s), and the
survivors are the five listed as equivalent   . The proof for the order queue was
run once on a scratch copy and is not part    of the repository's checks.

Draw on release 1.3's RTL
-------------------------

The RTL of layout G (the 32-entry order queue and the block's own buffer
release) draws two new mutants, both in capture's start distance of buffer 1,
which judges an up start that meets a FRAME packet. The first whole run of
layout G (commit 1d97758) caught 26 of 30 and 18 of 20:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Answer
   * - capture, buffer 1, ``next_frame`` bit 4 stuck at 1 in the start distance
     - The ``renumber`` run's meeting starts (FRAME M = X + 8 keeps X, M = X orphans it) now also run with buffer 0 held, so that the start claims buffer 1. Caught: X's peak comes back lost instead of bound.
   * - capture, buffer 1, bit 2 of the start distance stuck at 1
     - Same cases. Caught in both: X is orphaned at M = X + 8, and kept at M = X.

The second whole run (commit 8b4b953) caught 28 of 30 and 18 of 20, and the
survivors are the four answered above as equivalent (order_freq's ``held``,
the SRAM 1 read in test mode, SRAM 6 enabled every cycle, angle unit 3's
bit register).
