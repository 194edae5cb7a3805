Power breakdown of release 1.1
==============================

Before any change of the low-power revision, release 1.1 was rebuilt from a
clean clone of ``bb2cd4d`` (the sources of ``f9d92f6`` with run 020's
records) with ``make power-ratios-eco THREADS=4``, which lays out the slice
and engine of release 1.0, applies the ``KEEP_ERRORS`` ECO and simulates the
routed netlists, and ``scripts/power_breakdown.py`` was
run on its routed netlists, extractions and the full-load activity file. The
figures equal run 017's power table: 89.39 mW of standard cells and 422.19 mW
with the SRAMs on the kit's Liberty. The generated tables are
``doc/power_breakdown_1_1.rst``, first written as
``doc/power_breakdown.rst`` at ``f1e8858``. The generator's own checks passed
25 of 25 (sums by unit and by kind within 0.5% of the timer's total, 100.00%
of pins annotated, the traced clock network equal to the timer's clock cells),
and it was seen to fail on a truncated activity file, on an activity file
without slice 3 and on release 1.0's engine netlist.

=============================================  =============  ==============
Kind                                           One slice mW   Engine mW
=============================================  =============  ==============
Clock trunk buffers                            1.731          15.783
Clock gates                                    0.346          3.329
Clock branch buffers                           0.835          6.864
Clock leaf nets                                0.878          7.531
Register clock pins                            2.454          21.164
Register data pins and outputs                 1.205          11.012
Buffers on data nets                           0.417          6.182
Combinational logic                            2.025          17.208
Leakage                                        0.037          0.318
Standard cells                                 9.928          89.391
SRAM clock pins, Liberty (est.)                39.936         319.491
SRAM other pins and leakage, Liberty (est.)    1.663          13.304
SRAMs on the specification's basis (est.)      5.929          47.431
=============================================  =============  ==============

The clock network and the registers' clock pins take 61% of the standard
cells. The gates that draw the most, with their buffers and register clock
pins, are the builder's unit gate (1.813 mW a slice, open in 34.8% of cycles,
1,653 flops directly behind it that change on 3% to 13% of their edges), the
two lane gates (0.966 and 0.866 mW, real work of the rANS coder) and each
slice's own tree below its slice gate (0.702 mW, open on every cycle). The
SRAMs' Liberty power is almost all clock-pin power, because every macro sees
every edge. The changes that follow from these figures are derived in
``doc/plan.rst`` (Low-power revision).
