FF control sets
---------------

nextpnr-ecp5 accepts a logic tile (four slices, eight LUTs, eight FFs) only
if all its FFs share one clock signal and one LSR (set/reset) signal, and
the two FFs of a slice share one CE signal. A synchronous reset that drives
only one or two FFs therefore takes a whole tile's FF sites for itself, and
the placer has to find such a tile next to the FF's logic.

Yosys gives a FF a synchronous reset whenever its next value is a constant
under some condition, so bookkeeping bits that are cleared one by one (the
ghost filter's valid, status and gone bits, the aligners' per-lane flags)
each got an LSR signal of their own. The phi netlist of commit 6fbdc96 had
1,168 distinct LSR signals, 1,095 of them on 16 FFs or fewer and 936 on one
or two; 777 of the small groups came from the eight ghost filters. Its
control sets needed at least 8,720 of the device's 10,455 logic tiles for
their FFs alone, even packed perfectly, and no placer legalised it
(run record "Phi image, first placement attempts").

Folding
~~~~~~~

The flow (``scripts/ecp5_flow.sh``) runs ``dfflegalize -minsrst 8`` between
the ``map_gates`` and ``map_ffs`` stages of ``synth_ecp5``, with the cell
list of ``map_ffs``: a synchronous reset signal shared by fewer than eight
FFs becomes logic in front of D, which ``abc9`` merges into the LUTs that
feed D where an input is free. The RTL is unchanged. Asynchronous resets
(the reset synchronisers) are not folded.

.. list-table:: Phi netlist of commit ba7e251 with our carry map, same Yosys run up to ``map_ffs``
   :header-rows: 1

   * - Minimum FFs per reset signal
     - ``LUT4``
     - LSR signals
     - Logic tiles the FF control sets need, at least
   * - 1 (no folding)
     - 47,028
     - 1,168
     - 8,720
   * - 4
     - 47,685
     - 198
     - 7,911
   * - 8 (the flow)
     - 47,830
     - 146
     - 7,891
   * - 16
     - 48,400
     - 82
     - 7,844
   * - 32
     - 48,733
     - 34
     - 7,826

Eight is a tile's FF count. Past it the LUT cost rises faster than the
tiles fall. The theta netlist goes from 1,130 to 114 LSR signals for 887
``LUT4`` more.

Clock enables
~~~~~~~~~~~~~

The two FFs of a slice share one CE signal. The logic-cell round turned
many per-slot clears into enables, and the phi netlist of ed9c657 had 697
CE signals that drive a single FF (the theta netlist 737, against 153 and
193 before the round). nextpnr places each of them in a slice of its own,
and router1 stalled on these netlists: the theta image had a few hundred
arcs left after 85 minutes of routing, where the earlier theta netlist had
routed in 18 (run record "Theta image, fourth place and route").

The flow therefore also runs ``dfflegalize -mince 2``: an enable shared by
fewer than two FFs becomes a multiplexer in front of D, which ``abc9``
merges into the LUT that feeds D where an input is free. This costs 440
logic cells in the phi image (70,446 at ed9c657 without it, 70,886 at
7d91b96 with it; the RTL of the two differs only in a renamed argument) and
546 in the theta image (51,142 to 51,688), and leaves no CE signal of one
FF.

Check
~~~~~

``scripts/control_sets.py`` counts the LSR and CE signals of a netlist and
fails if a synchronous LSR signal drives fewer than half the flow's minimum
(four FFs), or a CE signal fewer than the flow's minimum (two FFs). Half, because ``dfflegalize`` counts the users of a reset signal
over both polarities, and the inverted users then get a reset net of their
own through an inverter LUT: the theta back ends' coordinate registers clear
seven FFs on the chamber select and seven on its inverse, and the first theta
build with a limit of eight failed on these eight groups.
``synth_pack.sh`` and ``pnr.sh`` run it on every image netlist. Its test
(``tests/control_sets_check.py``) synthesizes a small design with eight
one-FF set-and-clear flags and one shared 16-FF clear and enable: plain
``synth_ecp5`` fails the check on the resets and, with the reset limit set
to one, on its eight one-FF enables alone, the flow passes it with one LSR signal left, a sequential Yosys
equivalence proof (``equiv_simple`` and ``equiv_induct``) shows the folded
netlist equal to its RTL, and the same proof fails on the netlist with one
LUT bit flipped. The images themselves are not proved equivalent to their
RTL; the folding there is Yosys's own ``dfflegalize``.
