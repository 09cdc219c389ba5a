=====================================
R47 Release 1.1 Rebuilt and Checked
=====================================

R47 is `make eco NUM_CORES=8` in an empty build folder under /var/cache
(the machine had been replaced, and no earlier build was left), started
at 01:00 UTC at commit 029d252 and ended at 05:20. It built release 1.1
from synthesis through the routed block and its ECO stage, with the frozen
RTL and flow. The project's checks then ran on it with the two checks that
commit ae10885 changed or added: the clock tree on the kit's max RC
extraction at ss and min RC at ff, and the SRAM signal input slew at ss.

Rebuilt bit for bit
===================

The databases equal those of R26 and R27 by sha1, except the global
route's database, which differed in R27 too while the route that reads it
is equal.

.. table:: R47 against R26 and R27

   ===================  ==============  ==============  ======
   File                 R26, R27        R47             Equal
   ===================  ==============  ==============  ======
   base/3_place.odb     0f6e6ee83954    0f6e6ee83954    yes
   base/4_1_cts.odb     a348c9a3e504    a348c9a3e504    yes
   base/5_1_grt.odb     9cfa238a8a89    7aa999e7c897    no
   base/5_2_route.odb   9b910f96eff3    9b910f96eff3    yes
   base/6_final.odb     b44fe0ce1305    b44fe0ce1305    yes
   base/6_final.def     c7c37fbc55d1    c7c37fbc55d1    yes
   eco/6_final.odb      15ab15c4aa4c    15ab15c4aa4c    yes
   eco/6_final.def      16e7e290c6a0    16e7e290c6a0    yes
   eco/6_final.v        4c3d85726bc9    4c3d85726bc9    yes
   ===================  ==============  ==============  ======

R47's release database is therefore R26's, and R26's layout picture
(r26_final_layout.png) is R47's, as are R26's signoff figures, which the
table of runs repeats for R47. No picture of its own was made. The
detailed route took 2 h 2 min (02:15 to 04:17), beside this session's
signoff function runs, CI and model sweeps, so the whole build took 4 h
20 min against R27's 3 h 9 min with signoff.

The ECO slew step now prints each violator that it leaves. Its report
named the 27 SRAM inputs below and the tied csb1 of g_table[7], at 0.175
to 0.202 ns on its own view, and it buffered _558_/B as in R26::

   eco_slew: g_table[0].u_echo_table/u_sram/u_macro/addr1[2] of sky130_sram_1kbyte_1rw1r_32x256_8 at 0.2019 ns against 0.1500 is left
   ...
   eco_slew: _558_/B at 1.5161 ns against 1.5000, buffer at 2056.8 139.9
   eco_slew: 1 pins over the slew limit buffered

Checks
======

`make checks FINAL_VARIANT=eco NUM_CORES=4` (05:21 to 05:34, exit 1 on the SRAM slew check) read::

   check_floorplan: 0 misses in 2_floorplan.odb
   check_floorplan: 0 misses in 6_final.odb
   check_reserved_tracks: 0 misses in 6_final.odb
   check_clock_trunks: 0 misses in 6_final.odb
   check_padding: 0 misses in 6_final.odb
   clock      corner  sinks   earliest     latest       skew      limit
   clk_ring   slow      327      2.248      2.580      0.332    3.5/0.6
   clk_ring   fast      327      0.802      0.933      0.131          -
   clk_sym    slow     9409      2.656      3.240      0.584    3.5/0.6
   clk_sym    fast     9409      0.993      1.208      0.215          -
   check_clock_tree: 0 misses in 6_final.odb
   info  440 signal inputs: 400 switching, 40 tied, 27 over 0.15 ns
   info  worst 0.843 ns at g_table[6].u_echo_table/u_sram/u_macro/addr1[1]
   check_sram_slew: 27 misses in 6_final.odb
   scan_shift: every chain shifts in order
   check_reset_x: 0 misses

The clock tree on the corner extractions against the flow's nominal SPEF
that the check read before (R26's figures):

.. table:: Clock tree of release 1.1 by extraction

   ========  ======  ======================  ======================  ==============
   Clock     Corner  Nominal RC (R26)        Corner RC (R47)         Skew, cap 0.6
   ========  ======  ======================  ======================  ==============
   clk_sym   ss      2.587 to 3.168 ns       2.656 to 3.240 ns       0.581 / 0.584
   clk_sym   ff      1.063 to 1.331 ns       0.993 to 1.208 ns       0.268 / 0.215
   clk_ring  ss      2.160 to 2.479 ns       2.248 to 2.580 ns       0.319 / 0.332
   clk_ring  ff      0.811 to 0.954 ns       0.802 to 0.933 ns       0.143 / 0.131
   ========  ======  ======================  ======================  ==============

Both caps hold at ss with max RC, clk_sym with 16 ps to spare. The latest
sink is a tail tap's flop, not an SRAM clock pin.

The SRAM slew check fails: 27 of the 400 switching inputs are over 0.15
ns, from 0.319 to 0.843 ns, all addr1[3:1] (every macro) and addr0[2],
[6] and [7] of g_table[4]. The worst equals the figure that R26's signoff
run gave for its worst SRAM pin. Each ends on a clkbuf_1 that the ECO
stage's repair added after the global-route repair's buf_2 and buf_1
behind the corner driver, about 90 um from the pin (the chain of
g_table[6] addr1[1]: buf_4, buf_2 6.2 um on, buf_1 3.9 um on, clkbuf_1
97.4 um from the pin). The miss stands in signoff/pending. Release 1.1 is
frozen; release 1.2's ECO stage buffers each such input (R48).

The same two checks on R47's routed block before its ECO stage
(base/6_final.odb, outside make) read clk_sym 0.585 ns of skew at ss and
27 SRAM inputs over 0.15 ns, worst 0.801 ns.

signoff run signoff/pma_rx.toml -D variant=eco --only crossings passed
(1 of 1) with the status snapshot's crossing now naming the status
registers as its loaders (110 s).

Not run on R47: the rest of signoff, since the database is R26's, which
passed it.
