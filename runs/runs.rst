Runs
====

Every layout run of the design at full size, on 21 December, the ECO E17 on 22 December, the 1 GHz grade's runs G1 and G2 on the evening of 22 December, timed at 1000 ps, and the tall part's T1 and T2 on 23 December, also at 1000 ps. Timing is at SS (0.63 V, 100 C) on the
flow's own parasitics, 1111 ps, 5% derate and 10% on the SRAMs, setup uncertainty 35 ps; hold is the worse
of SS and FF. Placement runs use ideal clocks. Area is the standard-cell area without fill and taps, or the
cell count where the run stopped before that was reported. Records of the runs that decided something are
in the files named in the last column.

=== ===== ============== ======== ===== ========= ========= === ============ =================
run RTL   stage reached  WNS (ps) TNS   hold (ps) overflow  DRC area         record
=== ===== ============== ======== ===== ========= ========= === ============ =================
P2  05:52 placement      -14.2    -18.7 +12.8     0 (trial) n/a 57,567 cells placement.rst
P3  06:10 placement      +82.5    0     +24.4     0 (trial) n/a 56,131 cells placement.rst
P5  06:25 placement      +61.2    0     +15.4     0 (trial) n/a 56,054 cells placement.rst
C0  06:25 clock tree     +34.5    0     +7.3      n/a       n/a +13,782 hold clock_tree.rst
C1  06:34 clock tree     +6.5     0     +6.8      n/a       n/a +6,168 hold  clock_tree.rst
C3  06:34 clock tree     +33.4    0     +7.0      n/a       n/a +2,077 hold  clock_tree.rst
4   06:34 global route   n/a      n/a   n/a       n/a       n/a n/a          routing.rst
5   06:34 detailed route n/a      n/a   n/a       0         4   n/a          routing.rst
6   06:34 final          +97.6    0     +8.5      0         0   11,189 um²   routing.rst
8   07:23 final          +24.7    0     +5.6      0         0   11,147 um²   signoff_run8.rst
9   07:23 final          +118.7   0     +6.1      0         0   11,127 um²   closure.rst
10  07:23 final          +42.8    0     +7.2      0         0   11,098 um²   closure.rst
11  08:39 placement      n/a      n/a   n/a       n/a       n/a n/a          closure.rst
12  08:39 final          +60.2    0     +6.7      8         0   11,091 um²   closure.rst
13  08:39 final          +92.2    0     +8.1      0         0   11,135 um²   closure.rst
14  08:39 sign-off       +92.2    0     +8.1      0         0   11,135 um²   signoff_final.rst
R1  08:39 sign-off       +92.2    0     +8.1      0         0   11,135 um²   signoff_release.rst
R2  08:39 sign-off       +92.2    0     +8.1      0         0   11,135 um²   signoff_release.rst
15  17:43 sign-off       +43.5    0     +8.6      0         0   10,736 um²   release_1_1.rst
R3  17:43 sign-off       +43.5    0     +8.6      0         0   10,736 um²   release_1_1.rst
E16 22:57 sign-off       +43.6    0     +8.2      0         0   10,746 um²   release_1_2_eco.rst
E17 04:54 sign-off       +42.2    0     +7.5      0         0   10,796 um²   release_1_2_eco.rst
G1  04:54 sign-off       +18.6    0     +4.0      0         0   10,718 um²   grade_1ghz.rst
G2  04:54 sign-off       +25.6    0     +6.7      0         0   10,787 um²   grade_1ghz.rst
G3  04:54 sign-off       +25.6    0     +6.5      0         0   10,851 um²   spares_metal_eco.rst
M1  03:15 sign-off       +25.6    0     +6.0      0         0   10,851 um²   spares_metal_eco.rst
T1  12:10 sign-off       +37.9    0     +6.0      0         0   n/a          tall_part.rst
T2  12:10 sign-off       +23.6    0     +7.5      0         0   11,240 um²   tall_part.rst
16  03:58 sign-off       +62.7    0     +5.4      0         0   10,746 um²   core_reset_mend.rst
E18 03:58 sign-off       +33.5    0     +5.1      0         0   10,806 um²   core_reset_mend.rst
G5  03:58 sign-off       +42.3    0     +6.0      0         0   10,913 um²   core_reset_mend.rst
M2  03:58 sign-off       +42.3    0     +6.1       0         0   10,913 um²   core_reset_mend.rst
T3  03:58 sign-off       +41.6    0     +6.2       0         0   11,207 um²   core_reset_mend.rst
M3  03:58 sign-off       +42.3    0     +6.2       0         0   10,913 um²   meco_parasitics.rst
T4  17:24 final          +38.7    0     +3.5      0         0   n/a          core_reset_access.rst
T5  17:24 final          +22.6    0     +8.1      0         0   n/a          core_reset_access.rst
17  17:24 sign-off       +80.3    0     +6.2      0         0   10,727 um²   core_reset_access.rst
E19 17:24 sign-off       +67.4    0     +6.3      0         0   10,791 um²   core_reset_access.rst
G7  17:24 sign-off       +36.9    0     +8.4      0         0   10,960 um²   core_reset_access.rst
M4  17:24 sign-off       +36.9    0     +8.7      0         0   10,960 um²   core_reset_access.rst
T6  17:24 sign-off       +43.6    0     +7.2      0         0   11,151 um²   core_reset_access.rst
18  17:24 sign-off       +70.8    0     +3.4      0         0   10,721 um²   release_1_8.rst
M5  17:24 sign-off       +36.9    0     +8.5      0         0   10,960 um²   core_reset_access.rst
T7  17:24 sign-off       +20.1    0     +6.8      0         0   11,145 um²   core_reset_access.rst
E22 17:24 sign-off       +70.8    0     +6.9      0         0   10,785 um²   release_1_8_1.rst
T8  17:24 sign-off       +29.5    0     +6.8      0         0   11,144 um²   release_1_8_1.rst
=== ===== ============== ======== ===== ========= ========= === ============ =================

G1 and G2 are the 1 GHz grade, laid out afresh from release 1.2's patched RTL (its RTL column gives the time of the patch) with ``clk`` at 1000 ps, and their figures are the flow's at 1000 ps. Run 7 repeated run 6 with the SRAM clock nets renamed and is not listed. R1 and R2 are run 14 built again from clean clones of commits 5a00b9b and 302d868 (release 1.0), and their layouts and figures equal run 14's. Run 15 is the layout of release 1.1, with three entries in each map bank's buffer, and R3 is run 15 built again from a clean clone of commit a8200df (release 1.1), with equal figures. E16 is release 1.2's functional ECO on run 15's routed database, with the patched RTL of the sequencer (its RTL column gives the time of the patch), and it kept run 15's placement, clock tree and routing but for the nets that it touched. E17 is the same ECO with the map banks' drain order added to the patch, which adds 48 flops on run 15's clock leaves. G3 is G2's routed database with 550 spare cells in its filler sites and their ties routed, and M1 is metal revision 0x01 on G3's spares, with the RTL patch of ``meco/`` (its RTL column gives the time of the patch); neither placed or routed anything else, and their figures are the flow's report on the final database. C0 used the stock tree and
repair stopped at the resizer's buffer limit with hold still short of its margin. T1 and T2 are the tall part of 23 December, metal revision 0x01's function with the part in ``ID[15:8]`` (its RTL column gives the time of the tall part's patch), laid out afresh in the 160.70 by 321.40 um slot at 1000 ps. T1's row gives sign-off's setup and hold, since its run record kept only sign-off's figures, and T2's area is sign-off's cell area, spares and ties included. T2 is the tall part's layout, and the release run of commit 296309f rebuilt it byte-identical. Runs 16, E18, G4 and G5, M2 and T3 of 24 December are the five layouts built again from the sources with the mended APB handshake (RTL of 35ffd0b, at 03:58), with release 1.5's scripts and release 1.1's ``pclk`` aim of 305 ps; G4 is the grade before its spares. Their rows give sign-off's figures from the release run of d6a478b: setup in ``func`` at SS, the worse hold of SS and FF, and sign-off's cell area, spares and ties included. M3 is M2 built again with the splice that trims new wire lying along a tapped net's kept wiring (24 December, 10:00); its row gives sign-off's figures in the working tree. Runs 17, E19, G6 and G7, M4 and T4 to T6 of 24 December are the five layouts built again from release 1.7's sources (RTL of deb77a8, at 17:24), in which a core reset after an access's decode no longer changes its outcome; G6 is the grade before its spares. T4 used release 1.6's tall scripts and missed the clock window (356.1 ps), T5 placed the clock gates at their registers' centre and missed a shift-mode reset path (-44.6 ps, not in the ``func`` column), and T6 adds the core reset synchronizer at the ``rst_n`` pin; the rows of T4 and T5 give the flow's report. The rows of 17, E19, G7, M4 and T6 give sign-off's figures from the release run of 7714b01, in which M4 failed the frozen check and T6 the electrical check (the ``rst_n`` port buffer). Run 18 is run 17 with ``clk`` aimed at 320 ps, on which release 1.2's ECO stopped in its legalization, so run 17 stands. M5 is revision 0x01 on G7 with the scan chain cut at ``rdata_reg[6]``, and T7 is T6 with the port buffer held; their rows give sign-off's figures in the working tree at c7df78e and 9467b7c. Runs 18, E22, G7, M5 and T8 were built again in the release run of 8ae3c62 (25 December) from release 1.7's RTL: run 18 with release 1.1's new aim, E22 with release 1.2's ECO that returns a frozen cell resized in place beside a restored cell to its old size, and T8, T7's layout with the post-route repair against neighbours clocked at 350 ps. E21, the same ECO before its record listed that cell apart, ran in the working tree on 24 December and is not listed, since the change after it altered only the record. Run 18's row gives sign-off's figures from the release run, and the rows of E22 and T8 give those of their sign-offs of commit 688de4b on the release run's build (release 1.8.1), where the release run had not signed them off; the flow's final report had read T8's setup at +5.3 ps, on an output path that sign-off reads at +45.6 ps. G7's and M5's rows stand, since the release run rebuilt them to the same figures.
