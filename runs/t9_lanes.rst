T9 lane report excerpt
======================

``make tia_tile-lanes`` on T9 with P11 in each instance (``make signoff`` in a clean clone of 28372be)
writes one row for each instance, lane bit and corner to ``build/flat/tia_tile/lanes_func_slow_bits.rpt``
and ``lanes_func_fast_bits.rpt``, 132 rows a corner. Below are the header and the rows of ``u_channel0``
at slow, and the rows of the worst bits at fast, copied from those files. Every one of
the 264 rows is within its limits (skew 0.2 ns, insertion 2.7 ns, spread 0.4 ns), and the check passed
in that run. The summary table of every instance and corner is in "Integration notes" (Forwarded-clock
lanes).

Slow corner, ``u_channel0``
---------------------------

::

  # Lane bits of the flat tia_tile, mode func, slow corner
  # Tile tia_tile.v with 6_final.spef, partition tia_channel.v with 6_final.spef
  # Arrival is the nominal arrival of the forwarded clock at the capture flop, the mean of its early and late arrival with derates
  # Skew is the arrival less the lane's earliest arrival (limit 0.2 ns)
  # Insertion is the latest arrival with derates (limit 2.7 ns)
  # Delay min and max are the earliest and latest pin-to-flop data delay with derates
  # Spread is the bit's latest delay less the lane's earliest delay (limit 0.4 ns)
  instance      bit       corner  check arrival_ns  skew_ns  insertion_ns delay_min_ns delay_max_ns spread_ns  hold_slack_ns
  u_channel0    data[0]   slow    pass  0.890       0.016    0.937        0.223        0.248        0.047      0.257
  u_channel0    data[1]   slow    pass  0.890       0.016    0.936        0.236        0.265        0.064      0.275
  u_channel0    data[2]   slow    pass  0.890       0.016    0.936        0.230        0.258        0.057      0.265
  u_channel0    data[3]   slow    pass  0.891       0.016    0.937        0.215        0.239        0.038      0.243
  u_channel0    data[4]   slow    pass  0.891       0.016    0.937        0.215        0.239        0.038      0.244
  u_channel0    data[5]   slow    pass  0.895       0.020    0.941        0.229        0.257        0.056      0.255
  u_channel0    data[6]   slow    pass  0.895       0.020    0.941        0.231        0.259        0.058      0.258
  u_channel0    data[7]   slow    pass  0.895       0.021    0.942        0.209        0.232        0.031      0.231
  u_channel0    data[8]   slow    pass  0.895       0.021    0.942        0.217        0.242        0.040      0.238
  u_channel0    data[9]   slow    pass  0.895       0.021    0.942        0.219        0.245        0.044      0.239
  u_channel0    data[10]  slow    pass  0.896       0.021    0.942        0.208        0.231        0.030      0.227
  u_channel0    data[11]  slow    pass  0.896       0.021    0.942        0.210        0.233        0.032      0.228
  u_channel0    data[12]  slow    pass  0.874       0.000    0.920        0.217        0.242        0.041      0.269
  u_channel0    data[13]  slow    pass  0.874       0.000    0.920        0.226        0.253        0.052      0.280
  u_channel0    data[14]  slow    pass  0.875       0.001    0.921        0.202        0.224        0.022      0.250
  u_channel0    data[15]  slow    pass  0.875       0.001    0.921        0.208        0.230        0.029      0.256
  u_channel0    data[16]  slow    pass  0.875       0.001    0.921        0.222        0.248        0.047      0.275
  u_channel0    data[17]  slow    pass  0.875       0.001    0.921        0.212        0.235        0.034      0.262
  u_channel0    data[18]  slow    pass  0.884       0.010    0.930        0.201        0.223        0.022      0.235
  u_channel0    data[19]  slow    pass  0.884       0.010    0.930        0.203        0.225        0.024      0.237
  u_channel0    data[20]  slow    pass  0.884       0.010    0.930        0.207        0.230        0.028      0.243
  u_channel0    data[21]  slow    pass  0.885       0.011    0.931        0.203        0.225        0.023      0.236
  u_channel0    data[22]  slow    pass  0.885       0.011    0.931        0.208        0.230        0.029      0.241
  u_channel0    data[23]  slow    pass  0.885       0.011    0.931        0.206        0.228        0.027      0.241
  u_channel0    data[24]  slow    pass  0.885       0.011    0.931        0.215        0.239        0.038      0.252
  u_channel0    data[25]  slow    pass  0.885       0.011    0.931        0.203        0.225        0.024      0.236
  u_channel0    data[26]  slow    pass  0.885       0.011    0.931        0.203        0.225        0.024      0.236
  u_channel0    data[27]  slow    pass  0.885       0.011    0.931        0.207        0.229        0.028      0.241
  u_channel0    data[28]  slow    pass  0.885       0.011    0.931        0.209        0.231        0.030      0.245
  u_channel0    data[29]  slow    pass  0.886       0.011    0.932        0.204        0.226        0.025      0.237
  u_channel0    data[30]  slow    pass  0.886       0.011    0.932        0.208        0.230        0.029      0.240
  u_channel0    data[31]  slow    pass  0.886       0.011    0.932        0.207        0.229        0.028      0.241
  u_channel0    marker    slow    pass  0.890       0.016    0.937        0.214        0.237        0.036      0.244

Fast corner, worst bits of each instance
----------------------------------------

::

  instance      bit       corner  check arrival_ns  skew_ns  insertion_ns delay_min_ns delay_max_ns spread_ns  hold_slack_ns
  u_channel0    data[1]   fast    pass  0.360       0.006    0.379        0.095        0.106        0.023      0.559
  u_channel0    data[7]   fast    pass  0.363       0.009    0.382        0.086        0.096        0.012      0.545
  u_channel0    data[18]  fast    pass  0.358       0.004    0.377        0.083        0.093        0.009      0.547
  u_channel1    data[1]   fast    pass  0.360       0.006    0.379        0.095        0.106        0.023      0.559
  u_channel1    data[7]   fast    pass  0.363       0.009    0.382        0.086        0.096        0.012      0.545
  u_channel1    data[18]  fast    pass  0.358       0.004    0.377        0.083        0.093        0.009      0.547
  u_channel2    data[1]   fast    pass  0.360       0.006    0.379        0.095        0.106        0.023      0.559
  u_channel2    data[7]   fast    pass  0.363       0.009    0.382        0.086        0.096        0.012      0.545
  u_channel2    data[21]  fast    pass  0.359       0.005    0.378        0.083        0.093        0.009      0.547
  u_channel3    data[1]   fast    pass  0.360       0.006    0.379        0.095        0.106        0.023      0.559
  u_channel3    data[7]   fast    pass  0.363       0.009    0.382        0.086        0.096        0.012      0.545
  u_channel3    data[18]  fast    pass  0.358       0.004    0.377        0.083        0.093        0.009      0.547

Not run or checked: the typical corner, and extraction at sign-off's own run (the figures read the
flow's extraction with sign-off's corner scales).
