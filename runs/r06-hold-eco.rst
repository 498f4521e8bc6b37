==========================================
r06: hold margin in the ECO stage
==========================================

Run r05 missed hold at FF by 1.1 ps at one input-port path in both modes (record of run r05,
section 5), where the flow's own ECO had seen +2 ps. The sign-off extracts its own parasitics
and times the port budgets from its own reference register, so the two differed by about
3 ps. The ECO stage repaired hold only where the slack was negative, so a margin had no effect.
It now repairs every scene whose hold slack is below ``eco_hold_margin``, which was raised from
2 to 10 ps.

The ECO stage of the changed flow was run on the routed database of run r05, in a folder of
its own, with the same tools and thread count. The figures of the flow are listed below.

============================  ===========  ===========
Figure                        r05          r06
============================  ===========  ===========
Hold WNS, all scenes          +2 ps        +12 ps
Setup WNS, all scenes         +27 ps       +27 ps
Nets rerouted by the ECO      0            6,020
Router violations             0            0
Slew misses after the ECO     0            0
Instances before fill         168,661      171,249
Cell area                     28,089 um2   28,288 um2
============================  ===========  ===========

The fill, the final database, the views and the sign-off were not run on this layout in this
session, so its sign-off figures are open. ``make signoff`` rebuilds it from the committed flow.
