r26: folded RTL against release 1.4's patched RTL
=================================================

Release 1.4's function lived in ``eco/patches``, applied by make to a copy of
the released sources. Commit ``5d3546d`` applied the four patches once to
``rtl/``, ``tb/``, the model and the register and sequencer unit benches and
removed them. The folded files are byte-identical to the copy that the
ECO's apply step writes from ``6bedc71``, so the fold itself changed
nothing. Before any other change we proved the folded RTL equal to the
patched RTL with the equivalence tool, at TAPS = 24, in a worktree of
``5d3546d`` with no other sources beside it.

- The folded RTL was synthesized with the release's synthesis script
  (39,791 cells, 5,886 registers).
- The reference was written from the ECO's patched copy of release 1.4's
  RTL, with the scan outputs taken off.
- The job compared the two with the four clocks listed, shift held off
  (``scan_en = 0``) and the x findings of the reference as don't care, as
  the flow's own equivalence step does.

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0

The next two commits changed only how the top is named (``4b31a48``: the
module name and TAPS default from the design description's defines). The
24-tap synthesis of that head was byte-identical to the netlist of this
proof, and so were the netlists after the band selects of ``6c9790c`` and
the written-out module names of ``b632f53``, both of which the 24-tap
configuration leaves out.

Not covered here: the proof compares the synthesized netlist of the folded
RTL, not the two RTL texts directly, and holds the scan outputs out of the
comparison, as every equivalence step of the flow does.
