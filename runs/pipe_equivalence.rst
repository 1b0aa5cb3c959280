Pipe equivalence
================

The first two equivalence runs of the placed pipe against its RTL did not
end in a proof. The first stopped undecided after 9.5 minutes, having
found no relation between the registers of the two sides. With the reset named (three cycles of ``rst_n`` = 0) the second used up its
1,200 s budget, with 4,933 points that differ and the reference's registers
without partners. A third run on the synthesized netlist alone was refused
in 8 s: 11,949 registers had no partner.

The cause was ours. The RTL was being edited in the working tree, and the
reference was elaborated minutes after synthesis from a newer text, so the
two designs were not the same design. Synthesis now reads a copy of its
sources under ``build/LEVEL/synth/src``, and the reference reads that copy.

=====================  =======================  ==========
Run                    Result                   Time
=====================  =======================  ==========
placed, no reset       inconclusive             575 s
placed, reset named    budget used up           1,200 s
synthesized, snapshot  equivalent               6 s
placed, snapshot       equivalent               6 s
=====================  =======================  ==========

The job holds ``scan_en`` at 0, takes ``scan_out`` off both sides and
ignores the tap cells. The proof covers the scan swap, the stitching and
the placement repair, which rebuilt some cones of logic.
