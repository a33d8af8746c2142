top-t09: scan links ordered by clock arrival, judged at the tree stage
=====================================================================

On top-t08's tree stage 1,256 of the 3,580 hold buffers sat on scan links (runs/top-t08.rst).
The scan reorder of the tree stage (flow/top/scan_reorder.tcl) runs each chain through every
leaf group's flops together, so that a link inside a group shares its clock path, but it kept the
groups in the order of each group's first flop. By the hold analysis as it stood
(``scripts/hold_buffers.tcl`` on top-t08's ``4_cts.odb``, both corners), the links between groups
met a capture clock 14.7 ps (median, nominal) after their launch at FF, and 944 of the 1,256
scan-link buffers were there for that skew alone. That nominal skew was the derated skew divided by
the derates, which reads 15 ps even for a link inside one leaf net; timed without derates, the
same database (top-r11 repeats top-t08 exactly) gives a median nominal skew of 0.5 ps at the
scan links under the margin, and 31 of the 1,256 buffers skew-driven (runs/hold-buffers.rst).

top-t09 orders the groups greedily from the chain's first flop: the next group is the unvisited
one that is nearest once each ps by which its clock (mean FF arrival of its flops on the tree
stage's estimate) comes after the current group's is charged ``TOP_SCAN_SKEW_WEIGHT`` um
(10 um a ps; the change is runs/top-t09.patch). It is top-t08's build folder rerun from the tree stage (``make do-top-cts``, 8
threads), with nothing else changed.

=========================================  ==================  ==================
Figure (tree stage, SS unless named)       top-t08             top-t09
=========================================  ==================  ==================
links between groups, chain 8 / 9 / 10     4,526 / 4,493 /     5,645 / 5,465 /
(Manhattan length, um)                     1,373               1,497
links with the capture clock over 5 ps     69 / 78 / 5         1 / 0 / 0
late at FF, chain 8 / 9 / 10
hold buffers at the tree stage             3,580               3,361
setup / hold at the end of the tree stage  +72.7 / +9.3 ps     +72.0 / +7.45 ps
=========================================  ==================  ==================

The order costs 2,215 um of scan wire over the three chains and removes 219 hold buffers (6%),
fewer than the 944 counted as skew-driven: most of the scan-link shortfall is OCV on the clock path
that launch and capture do not share, not the difference of the groups' mean arrivals. The global
route of top-t09 and the hold analysis of its tree stage were running when the machine they ran
on was shut down, and neither result exists. The change was not in top-r11; it went into top-r12
with the useful skew of top-t11 (runs/top-t10.rst).
