Equivalence of the placed netlist
=================================

The first proof took the placed netlist straight against the RTL reference, with the scan
outputs removed from both and ``scan_enable`` held low. It ran for 15 minutes and gave no
answer: 25 points differed in its trial runs without reaching a port, 6,254 registers of the RTL
stayed unrelated, and it asked for the reset to be named.

Two things were missing. The RTL reads past the end of some arrays (``refine_offset_search``,
``sync_output``, ``header_combiner``), which the reference writes as x, and a free x in the
golden must then match every value; and without the reset the candidate may start in states that
the RTL never reaches.

Fix
---

The proof is now two jobs, both run by ``make equiv``:

- The synthesized netlist against the RTL, in mode replace, led by the stages that synthesis
  writes, with x in the golden as don't care and both resets held low at the start.
- The placed netlist against the synthesized one, register by register. The scan swap keeps
  every register's name, so the pairing is direct.

.. list-table::
   :header-rows: 1

   * - job
     - time
     - verdict
   * - placed netlist against the RTL, no reset
     - 15 min
     - INCONCLUSIVE, exit 2
   * - synthesized netlist against the RTL
     - under 1 min
     - EQUIVALENT, exit 0
   * - placed netlist against the synthesized one
     - under 1 min
     - EQUIVALENT, exit 0

The second job was run once more on a copy of the placed netlist in which one ``AND2x2`` had
become an ``OR2x2``. It failed with exit 1 and named that cell as the suspect. The verdicts are in
``tools/logs/equiv-first.txt``.

Glitches on clocks and resets are not looked for (``control_rule: off``, needed with two
clocks), and the shift mode is not compared; the floorplan check traces the chains instead.
