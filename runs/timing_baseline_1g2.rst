Release 1.1 timed at 1.2 GHz
============================

Release 1.1's routed database (the ECO's ``10_final``, rebuilt from commit
``11e3d8b`` by ``make final`` and ``make eco-final`` at ``FLOW_THREADS=8``)
was timed at the SS corner with the grade's functional constraints
(``constraints/mezz_enc_1g2_func.sdc``: ``core_clk`` at 833 ps, 30 ps setup
uncertainty, 5% derates, port budgets in ns as before), propagated clocks and
the routed SPEF. ``flow/endpoint_timing.tcl`` wrote one line for each failing
setup endpoint and ``flow/endpoint_summary.py`` counted them::

    753 failing endpoints, worst slack -151.7 ps, total -49683.5 ps

    unit                 endpoints  worst ps     depth
    u_lambda_search            268    -138.9   11-32
    u_dct_col                  108    -132.7   11-27
    g_lane[2]                   82    -148.1   11-24
    u_dct_row                   73    -151.7   12-27
    g_lane[1]                   73    -140.0   11-25
    g_lane[0]                   69    -137.3   13-27
    u_pass2                     65    -142.1   10-24
    u_slice_count                8    -130.5   14-17
    u_pix_in                     5     -73.6   18-21
    u_packer                     1      -4.4   15-15
    bs_data                      1      -2.2    4-4

    depth                endpoints  worst ps
    0 to 4                       1      -2.2
    10 to 14                    40     -60.9
    15 to 19                   294    -148.1
    20 to 24                   361    -151.7
    25 to 29                    23    -139.0
    30 to 34                    34    -121.1

The depth is the number of cells on the path after the launching register.
The worst groups of start and end registers::

       48   -151.7   27  u_dct_row.column[*] -> u_dct_row.product[*][*]
       20   -148.1   23  g_lane[*].u_cost_lane.u_quant.weight_recip[*] -> g_lane[*].u_cost_lane.u_quant.product[*]
       31   -144.0   27  g_lane[*].u_cost_lane.u_quant.scale_recip[*] -> g_lane[*].u_cost_lane.u_quant.product[*]
        4   -142.1   24  u_pass2.u_quant_even.scale_recip[*] -> u_pass2.u_quant_even.product[*]
       12   -140.5   23  u_pass2.u_quant_odd.magnitude_2[*] -> u_pass2.u_quant_odd.scaled[*]
        3   -139.9   20  u_dct_row.even[*][*] -> u_dct_row.product[*][*]
       59   -138.9   24  u_lambda_search.lambda[*] -> u_lambda_search.product[*]
       17   -133.5   23  u_lambda_search.capture_even[*] -> u_lambda_search.product[*]
       42   -132.7   23  u_dct_col.fold_v[*] -> u_dct_col.product[*][*]
       14   -130.0   27  u_dct_col.product[*][*] -> u_dct_col.pair_sum[*][*]
       16   -136.9   23  g_lane[*].u_cost_lane.u_quant.residual[*] -> g_lane[*].u_cost_lane.error_square[*]
       26   -127.5   18  g_lane[*].u_cost_lane.end_square[*] -> g_lane[*].u_cost_lane.scaled[*]
       32   -121.1   32  u_lambda_search.cost_length[*] -> u_lambda_search.choice_length[*]
        4   -130.5   17  u_slice_count.count[*] -> u_slice_count.count_gray[*]

Every failing path is a multiply or a compare chain that release 1.0 sized for
one 1.0 ns cycle: the quantizer's two products, the squared error and its
scaling in the cost lanes, the constant products and their sums in both
transforms, the lambda products of the search and its choice of candidate.
Depths of 15 to 27 cells fail by 100 to 150 ps, so each of these paths needs
one more register, not repair. The slice count's 16-bit increment and Gray
code fail only because the ECO placed them without repair at 1.0 GHz.

Two further readings of the same RTL gave the same picture. Release 1.0's
placed database (``7_detail_place``, ideal clocks) fails on 717 endpoints,
with a worst slack of -165.8 ps, in the same units. Release 1.1's RTL
synthesized afresh at 833 ps and placed with the flow as it stands fails on
230 endpoints with a worst slack of -81.5 ps, but only with 14.4% of SLVT
cells after repair, which the grade must not lean on.

Not run: hold at FF and the shift mode at 0.833 ns, which the grade's
own layout measures.
