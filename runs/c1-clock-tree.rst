C1 and C3 Clock gate copies and an evened tree at the top
=========================================================

In release R1 the top's registers were clocked over 109.4 ps at the slow
corner, and sign-off's clock skew of the top was 110.6 ps. Flat timing of
the R1 layout, grouped by clock gate, showed where the spread came from:

- The sixteen fold store gates each drive 257 registers spread over the
  whole fold region, about 65 by 85 um. Under one gate the tree builder left
  leaves 100 ps apart, since two of its leaves hung behind repeaters on long
  clock wires (``wire20342`` added 96 ps), and the store's registers spread
  over up to 86.8 ps inside one branch (``gen_store[13]``).
- The bank B read gate's branch came last (mean 439.4 ps), the bank A read
  gate's first (369.9 ps).
- The tree builder's own report gave a skew of 166.7 ps, and its bound on
  skew (``-max_skew``) changed nothing: the built tree was the same with a
  bound of 40 ps as with none.

Fix
---

The place stage now copies every clock gate whose registers spread wider
than ``clock_gate_span`` (45 um), splitting its registers in halves across
the longer side until each part fits, and the gate placement puts each copy
at its part's centre (run C1, commit ce29330, 82 copies). The cts stage then
evens the built tree out against a bound of 30 ps (``clock_even_skew``), by
the layout tool's tree evening on skew alone (``pnr_even_tree`` in
``tools/pnr_hook.tcl``). The proof merges the copies, and copies of copies,
back into their originals (``tools/equiv.py``); the routed top with 134
copies proved equal to the RTL.

With the planned broadcast repeaters in the spine (run BR1), parts of up to
65 registers got two levels of leaf buffers under their gate and smaller
parts one, and the evened tree kept 115.4 ps of the tree builder's skew (layout
E). Since run C3 a part also holds at most 40 registers
(``clock_gate_sinks``), so that every gated branch has one level below its
gate: 244 copies, and the evened tree's skew fell to 77.1 ps by the builder's
count, which includes the engines' insertion delay.

Figures
-------

The arrivals are flat timing's (``make flat-timing``, the table of clock
arrival), each sink midway between its early and late arrival, in ps. The
R1 column was read from the R1 build with the same script.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Figure
     - R1
     - C1 (A)
     - E
     - C3 (H)
     - T18
   * - Top registers, spread at SS
     - 109.4
     - 55.6
     - 102.7
     - 62.2
     - 45.7
   * - Top registers, spread at FF
     - 92.0
     - 45.5
     - 79.1
     - 45.6
     - 39.0
   * - All core clock sinks, spread at SS
     - 110.7
     - 55.6
     - 102.7
     - 80.1
     - 48.5
   * - Mean arrival at the top's registers, SS
     - 394.4
     - 392.7
     - 391.3
     - 403.0
     - 377.3
   * - Mean arrival at the top's registers, FF
     - 232.9
     - 228.3
     - 228.6
     - 238.1
     - 223.1
   * - Hold delay cells, top
     - 9,956
     - 9,125
     - 4,231
     - 2,481
     - 1,925

Layout A (commit ce29330) has the copies and the evened tree alone. Layout E
(commit 75ba2fb) adds the slower flops of run C2 and the broadcast
repeaters, with parts of up to 65 registers. Layout H has the settings of
commit 207db42, parts of at most 40 registers and the chains of run SL1
ordered behind the evened tree, with the engine's minimum input delay still
0. Layout I is commit 207db42 itself (run EB1), and T18 the recorded layout
of commit 6a0ac3e.

Not checked
-----------

These layouts were judged by the flow's reports and flat timing alone.
Sign-off's own skew figure was read only in the recording run of layout T18:
61.2 ps at SS (110.6 ps in R1), with a port skew of 19.2 ps (37.7 ps) and
a mean arrival at the registers of 375.7 ps (396.0 ps). The tree evening ends after its rounds stop gaining
(two to four rounds here), so the skew it leaves is the tool's and was not
driven lower by other means.
