.. ============================================================================
.. r01_k_sizing.rst : first engine synthesis and the survivor count
.. ============================================================================

##########################################
Run 01: First Engine Synthesis and K
##########################################

The engine was synthesized at full size at the SS corner with LVT, RVT and
SLVT cells, the SRAM views last, a 709 ps clock and half-period port delays.
The survivor count is a package parameter, so the same RTL was built at four
values of K. The counts exclude the nine SRAM macros.

The results are listed in the following table.

====  ========  ==========  ==========================  ==========================
K     Cells     Registers   Area with macros (um2)      Layer loop (cycles)
====  ========  ==========  ==========================  ==========================
4     35,093    8,411       16,846                      12
8     56,997    11,391      19,967                      12
12    86,841    14,613      24,168                      12
16    126,565   17,926      29,531                      12
====  ========  ==========  ==========================  ==========================

At K = 8 the merge sort takes 21,500 cells and the expansion 11,400, because
every child of a group is compared with every other in one cycle to keep the
layer within 12 cycles. Both grow with the square of K. K = 4 gives the count
nearest the specification's estimate of 34,000 cells, so ``kbd_pkg::K`` is set
to 4. Throughput does not depend on K: the unit testbench measured 96 cycles a
vector at K = 4, 8, 12 and 16.

The reference model's cases were regenerated for K = 4, and the engine's unit
testbench passed on all 200 engine cases. Equivalence and layout were not run
on these trial netlists.
