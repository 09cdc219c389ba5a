==================================================
R36 Release 1.2 Fix Stage, New Buffers Off Leaves
==================================================

R36 ran the fix stage (make eco12-fix NUM_CORES=8) at commit 8ad00b5 from
16:39, on R33's database, with the one change from R35: each new buffer for
a late status load leaf is fed from that leaf, not from its trunk, so that
no clock trunk changes.

From its log::

   late leaves        clknet_3_3 (+0.422 ns) and clknet_3_1 (+0.233 ns) of the
                      status load gate, each giving its 3 new flops to a new
                      clkbuf_16 fed from the leaf and placed beside its buffer
   resets, port       123 new flops on 34 reset leaf nets; 35 loads of ring_upd
                      behind input81
   repair             1,598 nets of new cells; 6 cells added, 34 resized
   nets routed again  205; 0 trunks left to the trunk pass
   route              3334 1076 960 485 181 145 102 77 74 47 41 41 3 1 1 1 1 11 2 2 2 1 1 0
   antenna round 1    8 nets, 10 diodes; 1105 342 333 249 78 71 71 at 17:23

The run had not ended when this record was written (17:23), in its first
antenna round, with the session near its end: so R36 has no filled
database, timing, clock, check or signoff figures. What it shows so far:
with the new buffers fed from the leaves, the main route ended at 0 faults
and no trunk was left to the trunk pass, which R34 and R35 stopped on.

Next: let make eco12-fix run to its end (about an hour on 8 threads from
R33's database), then make checks FINAL_VARIANT=eco12fix SYNTH_VARIANT=r12
(clk_ring skew against the 0.6 ns cap, with one buffer stage more before
the six moved flops), and signoff run signoff/pma_rx_r12.toml.
