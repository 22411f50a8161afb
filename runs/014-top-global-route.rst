Top global route
================

Global placement of the top reported a high routability estimate::

    [INFO GPL-0041] Total routing overflow: 1085.7745
    [INFO GPL-0042] Number of overflowed tiles: 103051 (17.86%)

The placed top of run 013 (no clock tree) was globally routed once, outside
the flow, with the platform's layer adjustment of 0.25 and signals on M2 to
M7. It converged without overflow after ten extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2985558        405869           13.59%             0 /  0 /  0
    M3             3720889        607501           16.33%             0 /  0 /  0
    M4             2852691        318940           11.18%             0 /  0 /  0
    M5             3027348        411801           13.60%             0 /  0 /  0
    M6             2191530        523313           23.88%             0 /  0 /  0
    M7             2195370         35658            1.62%             0 /  0 /  0
    Total         16973386       2303082           13.57%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1384131 um

The estimate counts the bounding boxes of the broadcast and weight nets over
the whole spine, while the router takes M6 along the spine and passes the
keep-out above and below it. M6 carries the most (23.9%), M7 over the tiles
almost nothing. No per-bin map was saved, and detailed routing, antennas and
the clock nets were not tried.
