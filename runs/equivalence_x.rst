Equivalence with the RTL's x values
===================================

The first equivalence job compared the stitched netlist with the RTL and asked
the netlist to agree whatever value an x of the RTL takes. It gave no answer
after 14 minutes on 4 threads: the checker used up its search budget without
finding either a proof or a difference, on the write enables of the manifold
banks among others. The log excerpt is in ``tools/logs/equivalence_x.txt``.

The reference's findings list x values: reads past the end of an array in
rtl/aoa_jacobi.sv (lines 793 and 838), rtl/aoa_music_peaks.sv (172 and 204),
rtl/aoa_music_power.sv (179 and 180) and rtl/aoa_music.sv (112 and 446). There
synthesis may pick any value, so the netlist cannot agree with every one of
them. The job now takes an x of the reference as don't-care, as the synthesis
tool's own guide asks for such findings. The synthesized netlist of the same
RTL then proved equivalent in under a minute, and so has every stitched netlist
since, in the landing checks. The reads past the end stay a finding for the
RTL: with 2^n entries, or a defined value, the check could run without
don't-cares.

=====================  ============  ==============================
x of the RTL           Wall time     Verdict
=====================  ============  ==============================
any value              14 min        no answer (exit 2)
don't-care             under 1 min   equivalent (exit 0)
=====================  ============  ==============================
