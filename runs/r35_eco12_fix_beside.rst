=====================================================
R35 Release 1.2 Fix Stage, Leaf Buffers Beside Leaves
=====================================================

R35 ran the fix stage (make eco12-fix NUM_CORES=8) at commit 670025d, from
15:38 to 16:38, on R33's database, with the one change from R34: each new
leaf buffer stands beside the leaf buffer that it relieves, not among its
flops. It stopped where R34 did, on the trunk check, with no filled
database.

From its log and the trunk pass's log and fault report::

   late leaves        clknet_3_3 (+0.422 ns) and clknet_3_1 (+0.233 ns) of the
                      status load gate, each to a new clkbuf_16 on the trunk
                      clknet_0_u_register_ring/u_status_cdc/load_clk
   resets, port       123 new flops on 34 reset leaf nets; 35 loads of ring_upd
                      behind input81
   repair             1,598 nets; 34 resized, 3 buffers (as R34)
   route              3252 1058 858 470 197 165 144 130 130 56 0
   antenna round 1    (9 nets, 13 diodes)  1088 446 348 237 125 121 70 53 28 13 7 7 0
   antenna round 2    (1 net, 2 diodes)    338 64 49 3 3 0
   antenna nets       0 on the SRAM routing copy, 0 on the kit's abstract
   trunk pass         113 77 52 49 47 45 45 41 40 39 39, trunk faulty

The trunk pass routes the whole trunk again on met3 and met4 with every
other wire fixed. Its 39 faults are shorts and spacing faults between the
trunk and other nets, most of them new nets of the change (eco12_n1063,
eco12_n1079, eco12_n1116, eco12_n1295) and released nets beside the status
crossing (net16996, coef_addr[1], mu_ffe[0], clk_sym_gated_71_branch_3_net),
in clusters near y 904 and 983 um. So the trunk's failure comes from
routing it again at all, once the main route has given its old tracks to
other nets, and not from where the new leaf buffer stands.

Next: leave the trunks alone. Each new leaf buffer is fed from the leaf net
that it relieves, so that only leaf nets route again. That puts one buffer
stage more before its three flops: in R33 a clkbuf_16 of this tree took
0.447 ns at ss driving 0.146 pF, and with three flops it drives less;
clk_ring's released arrivals at ss span 2.184 to 2.479 ns in the project's
check, so the added stage has about 0.3 ns before the 0.6 ns cap. Whether
it fits is to be measured, not assumed.

No layout picture is kept: R35 wrote no filled database, and its cells
stand as R34's but for the two new buffers.
