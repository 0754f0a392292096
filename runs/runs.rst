Runs
====

Each run that decided something has a record beside this table. Timing is at
ss_100C_1v60 with 5% OCV and 3% setup uncertainty, ideal clocks and LEF wire
RC after placement (global-route RC after global routing; from run
``layer_rc`` on, layer values fitted to sign-off's extraction, which the
estimates before global routing use only from run ``wire_rc`` on, and
"extracted" means sign-off's rules), so every figure here is an estimate and rests on the typical-only SRAM views. Hold and DRC
are not measured before the clock tree and detailed routing.

=========================  ==============  =================  ========  ========  =====  ========  =======  ===========  ===========
run                        design          stage reached      WNS (ns)  TNS (ns)  hold   overflow  DRC      cell area    utilization
=========================  ==============  =================  ========  ========  =====  ========  =======  ===========  ===========
`trial_flow`_              stand-in top    detailed place     -2.78     -202.34   --     --        --       0.212 mm2    16.2%
`rtl_first_place`_         RTL, first      detailed place     -5.57     -4621     --     --        --       0.648 mm2    39.2%
`rtl_first_place`_         same, retimed   detailed place     +0.92     0.00      --     --        --       0.648 mm2    39.2%
`rtl_first_groute`_        same            global route       -6.55     -182.29   --     15,193    --       0.648 mm2    39.2%
`rtl_place`_               design JSON     detailed place     +1.60     0.00      --     --        --       0.644 mm2    38.9%
`ci_first`_                clean clone     detailed place     +1.47     0.00      --     --        --       0.644 mm2    38.9%
`backend_route_overflow`_  RTL, first      global route       +0.66     0.00      +0.10  17,389    --       0.675 mm2    40.8%
`backend_route_overflow`_  same, channels  global route       +0.05     0.00      +0.05  15,388    --       0.678 mm2    41.0%
`backend_dirty_route`_     same            global route       -3.62     -90.69    +0.01  5,433     --       --           --
`gap81_congestion`_        81 um gaps      global route       -6.19     -235.90   --     2,375     --       --           --
`gap81_congestion`_        whole channels  global route       -1.15     -16.19    --     101       --       --           --
`gap81_congestion`_        south face      global route       -8.64     -109.58   --     0         --       --           39.3%
`gap81_congestion`_        row ends        global route       0.00      0.00      --     0         --       --           39.1%
`route_first`_             clean clone     global route       -3.47     -27.11    +0.08  54        --       0.673 mm2    40.7%
`route_first`_             same, routed    sign-off           -7.40     -477.4    +0.02  --        9,132    0.688 mm2    41.6%
`rowend_route`_            row ends        global route       -1.00     -8.68     +0.08  16        --       --           40.3%
`route_repair_groute`_     full reroute    global route       +0.06     --        --     21        --       --           --
`route_repair_groute`_     same            detailed iter 0    --        --        --     --        126,015  --           --
`rtl_check`_               no widening     synthesis          --        --        --     --        --       0.570 mm2    --
`clean_signoff`_           clean clone     global route       +0.02     0.00      +0.09  13        --       --           40.3%
`clean_signoff`_           same, routed    sign-off           -3.23     -295.9    -0.01  --        14,701   0.668 mm2    40.4%
`synthesis_abc_choice`_    choice mapping  detailed place     -0.34     -1.33     --     --        --       0.567 mm2    34.3%
`ci_second`_               clean clone     detailed place     0.00      0.00      --     --        --       --           --
`floorplan_flipped`_       A, 27 um        detailed route 2   -0.16     -0.83     +0.10  0         32,450   0.579 mm2    43.29%
`floorplan_flipped`_       B, 19 um        detailed route 0   -0.42     -0.59     +0.10  0         71,466   --           --
`floorplan_flipped`_       C, port-1 move  clock tree         +0.07     0.00      +0.10  --        --       0.577 mm2    43.12%
`flipped_route`_           clean clone     global route       -0.01     -0.03     +0.10  0         --       --           --
`flipped_route`_           same, routed    sign-off           -3.14     -743.9    +0.00  --        2        0.591 mm2    44.17%
`eco_first`_               ECO, previous   sign-off (slack)   -4.86     -389.2    +0.03  --        --       --           41.90%
`layer_rc`_                A, GR vs SPEF   sign-off SPEF      -3.13     --        --     --        --       --           --
`eco_converged`_           ECO on A        repair (estimate)  -0.19     -0.27     +0.05  --        --       --           --
`fitted_route`_            B, clean clone  global route       -1.34     -434.2    +0.08  0         --       0.671 mm2    50.16%
`fitted_route`_            B, routed       extracted          -0.91     -28.9     +0.04  --        --       0.680 mm2    50.85%
`fitted_route`_            B, ECO repair   repair (estimate)  -0.11     -0.17     +0.06  --        --       --           --
`fitted_route`_            B, routed       sign-off           -0.91     -28.9     +0.04  --        0        0.680 mm2    50.85%
`final_layout`_            final, unit 1   global route       -2.37     -1146.6   -0.02  --        --       0.743 mm2    55.54%
`final_layout`_            final, shared   clock tree         --        --        --     --        --       0.638 mm2    47.70%
`final_layout`_            final, shared   global route       -3.82     -1312.3   +0.06  --        --       0.720 mm2    53.84%
`eco_access`_              B, ECO (all)    sign-off           -1.94     -82.2     +0.06  --        0        0.683 mm2    --
`eco_access`_              B, sizing       repair, extracted  -0.07     -0.07     --     --        --       --           --
`outline_c`_               C, 500 rows     clock tree         +0.10     0.00      +0.10  --        --       0.581 mm2    37.47%
`outline_c`_               C               global route       -0.84     -204.2    -0.22  0         --       0.659 mm2    42.50%
`outline_c`_               C               routed, extracted  -0.21     -1.13     +0.06  --        --       --           43.12%
`outline_c`_               C               sign-off, ECO 1    -0.06     -0.18     +0.06  --        0        0.670 mm2    43.17%
`outline_c`_               C               sign-off, ECO 2    -0.03     -0.03     +0.06  --        0        0.670 mm2    43.17%
`outline_c`_               FC, final       clock tree         -0.58     -3.11     +0.10  --        --       0.626 mm2    40.34%
`outline_c`_               FC              global route       -2.41     -1292.7   +0.07  0         --       0.706 mm2    45.48%
`outline_c`_               FC              ECO 1, extracted   -7.34     -436.1    +0.06  --        --       --           --
`outline_c`_               FC              sign-off, route    -1.62     -444.6    +0.05  --        0        0.723 mm2    46.57%
`abc_delay_model`_         cell-delay map  synthesis          +0.32     0.00      --     --        --       0.499 mm2    --
`layout_d`_                D, cell delays  clock tree         +0.43     0.00      +0.10  --        --       --           38.42%
`layout_d`_                D               global route       -1.42     -213.7    +0.03  0         --       --           --
`layout_d`_                D               routed, extracted  -0.79     -8.73     -0.06  --        --       --           44.86%
`layout_d`_                D               sign-off, ECO 2    -1.53     -9.91     +0.05  --        0        0.701 mm2    45.19%
`layout_d`_                FD, final       clock tree         -0.02     -0.02     +0.10  --        --       --           39.78%
`layout_d`_                FD              global route       -2.55     -1281.4   +0.05  0         --       --           --
`layout_d`_                FD              routed, extracted  -1.54     -341.3    +0.03  --        --       --           45.77%
`wire_rc`_                 D, LEF wire RC  clock tree         +0.43     0.00      --     --        --       --           --
`wire_rc`_                 D, fitted RC    clock tree         -3.02     -485.9    --     --        --       --           --
`wire_rc`_                 D               global route       -3.94     -1511.7   --     0         --       --           --
`layout_d2`_               D2, fitted RC   clock tree         0.00      0.00      +0.09  --        --       --           44.09%
`layout_d2`_               D2              global route       -1.99     -392.6    -0.10  26        --       --           --
`layout_d2`_               D2              after repair       -0.62     -72.5     +0.06  18        --       --           --
`layout_d2`_               D2              routed, extracted  -0.10     -0.38     +0.05  --        --       --           46.89%
`layout_d2`_               D2              sign-off, route    -0.10     -0.38     +0.05  --        0        0.728 mm2    46.89%
`layout_d2`_               FD3, final      clock tree         -2.84     --        +0.09  --        --       --           48.00%
`layout_d2`_               FD3             after repair       -2.47     -1078.9   +0.03  0         --       --           --
`layout_d2`_               FD4, no rebuf.  clock tree         -1.24     --        +0.09  --        --       --           48.54%
`layout_d2`_               FD4             after repair       -2.12     -947.2    +0.03  0         --       --           --
`layout_d2`_               FD5, -R 20      clock tree         -4.19     --        +0.09  --        --       --           52.08%
`layout_d2`_               D3, 19398c7     clock tree         -0.07     --        +0.09  --        --       --           43.61%
`layout_d2`_               D3              after repair       -1.13     -34.2     +0.07  8         --       --           --
`route_reserve`_           D3, 0 on met3   global route       -1.52     -347.8    --     0         --       --           --
`layout_d4`_               D4, 4cd377f     clock tree         -0.10     -0.11     --     --        --       --           43.67%
`layout_d4`_               D4              global route       -1.36     -479.8    +0.04  0         --       --           --
`layout_d4`_               D4              after repair       -0.66     -72.3     -0.05  0         --       --           45.14%
`layout_d4`_               D4              sign-off, route    -0.13     -0.42     -0.07  --        0        0.711 mm2    45.84%
`layout_d4`_               FD6, final      clock tree         -1.22     -68.5     --     --        --       --           49.20%
`layout_d4`_               FD6             global route       -2.51     -788.7    +0.04  0         --       --           --
`layout_d4`_               FD6             after repair       -2.19     -568.3    +0.09  0         --       --           50.35%
`layout_d4`_               D4, ECO 3       ECO detailed 6     --        --        --     --        799      --           --
`layout_d4`_               D4, ECO 4       ECO detailed 31    --        --        --     --        7        --           --
`layout_d4`_               D4, ECO 4       rip-up pass 1      --        --        --     --        13       --           --
`layout_d4`_               D4, ECO 5       ECO repair         +0.01     0.00      +0.05  --        --       --           --
`layout_d4`_               D4, ECO 5       ECO detailed 40    --        --        --     --        0        --           --
`layout_d4`_               D4, 5b9bb92     after repair       -0.66     -72.3     -0.05  0         --       --           --
`layout_d4`_               D4, ECO 5b      ECO detailed 40    --        --        --     --        0        --           --
`layout_d4`_               D4, ECO 5b      sign-off, ECO      -1.51     -62.83    +0.01  --        0        0.714 mm2    45.99%
`layout_d4`_               D4, ECO 5b      ECO 2 detailed 48  --        --        --     --        0        --           --
`layout_d4`_               D4, ECO 5b      sign-off, ECO 2    -1.62     -62.06    --     --        0        0.718 mm2    46.25%
`final_routability`_       FD7, 1ac38f3    clock tree         -1.15     -12.23    --     --        --       --           49.24%
`final_routability`_       FD7             after repair       -1.91     --        +0.08  0         --       --           --
`final_routability`_       FD9, plain      clock tree         -0.48     -10.19    --     --        --       --           47.90%
`final_routability`_       FD9             global route       -1.72     -689.0    +0.04  0         --       --           --
`final_routability`_       FD9             after repair       -16.64    -612.4    -0.13  547       --       --           --
`final_routability`_       FD10, strips    clock tree         -0.25     -0.96     --     --        --       --           49.15%
`final_routability`_       FD10            global route       -1.65     -615.9    +0.04  0         --       --           --
`final_routability`_       FD10            after repair       -0.90     -250.8    +0.09  0         --       --           --
`final_routability`_       D5, strips      clock tree         -0.13     -0.51     --     --        --       --           43.94%
`final_routability`_       D5              global route       -1.27     -502.7    +0.05  0         --       --           --
`final_routability`_       D5              after repair       -1.13     -83.9     +0.08  0         --       --           --
`gap_mouths`_              D6, mouths      detailed place     -1.37     -52.3     --     --        --       --           --
`gap_mouths`_              D6              clock tree         -0.40     -1.78     --     --        --       --           43.96%
`gap_mouths`_              D6              global route       -1.50     -453.2    +0.01  92        --       --           --
`sram_pin_slew`_           E, chains       detailed place     -0.76     -26.87    --     --        --       --           --
`layout_e`_                E               clock tree         -0.17     -0.21     --     --        --       --           44.66%
`layout_e`_                E               global route       -1.737    -633.7    +0.03  0         --       --           --
`layout_e`_                E               after repair       -0.750    -149.5    +0.09  0         --       --           --
`layout_e`_                FE, open ends   detailed place     -4.98     -309.3    --     --        --       --           --
`layout_e`_                FE              clock tree         -1.25     -32.69    --     --        --       --           49.35%
`layout_e`_                FE              global route       -35.84    -1969     -0.82  1,386     --       --           --
`layout_e`_                FE2, row ends   detailed place     -3.20     -276.7    --     --        --       --           --
`layout_e`_                FE2             clock tree         -0.27     -3.80     --     --        --       --           49.62%
`layout_e`_                FE2             global route       -1.891    -638.6    +0.03  0         --       --           --
`layout_e`_                FE2             after repair       -0.975    -233.5    +0.09  0         --       --           --
`route_resume`_            E, resumed      detailed iter 12   --        --        --     --        4,109    --           --
`route_resume`_            FE2, resumed    detailed iter 5    --        --        --     --        32,307   --           --
`route_resume`_            E, one session  detailed iter 1    --        --        --     --        54,470   --           --
`route_resume`_            E, resume + GR  detailed iter 0    --        --        --     --        70,329   --           --
`route_resume`_            E, one session  detailed iter 4    --        --        --     --        9,158    --           --
`route_resume`_            FE2, one sess.  detailed iter 0    --        --        --     --        92,723   --           --
`route_resume`_            E, seed 7       detailed iter 4    --        --        --     --        9,158    --           --
`route_capped`_            E, capped 10    sign-off           -0.220    -0.690    +0.07  --        2,551    0.725 mm2    46.71%
`route_capped`_            FE2, capped 6   sign-off           -1.438    -49.65    +0.04  --        12,318   0.803 mm2    51.75%
=========================  ==============  =================  ========  ========  =====  ========  =======  ===========  ===========

.. _trial_flow: trial_flow.rst
.. _rtl_first_place: rtl_first_place.rst
.. _rtl_first_groute: rtl_first_groute.rst
.. _rtl_place: rtl_place.rst
.. _ci_first: ci_first.rst
.. _backend_route_overflow: backend_route_overflow.rst
.. _backend_dirty_route: backend_dirty_route.rst
.. _gap81_congestion: gap81_congestion.rst
.. _route_first: route_first.rst
.. _ci_second: ci_second.rst
.. _rowend_route: rowend_route.rst
.. _route_repair_groute: route_repair_groute.rst
.. _rtl_check: rtl_check.rst
.. _clean_signoff: clean_signoff.rst
.. _synthesis_abc_choice: synthesis_abc_choice.rst
.. _floorplan_flipped: floorplan_flipped.rst
.. _flipped_route: flipped_route.rst
.. _eco_first: eco_first.rst
.. _layer_rc: layer_rc.rst
.. _eco_converged: eco_converged.rst
.. _fitted_route: fitted_route.rst
.. _final_layout: final_layout.rst
.. _eco_access: eco_access.rst
.. _outline_c: outline_c.rst
.. _abc_delay_model: abc_delay_model.rst
.. _layout_d: layout_d.rst
.. _wire_rc: wire_rc.rst
.. _layout_d2: layout_d2.rst
.. _route_reserve: route_reserve.rst
.. _layout_d4: layout_d4.rst
.. _final_routability: final_routability.rst
.. _gap_mouths: gap_mouths.rst
.. _layout_e: layout_e.rst
.. _sram_pin_slew: sram_pin_slew.rst
.. _route_resume: route_resume.rst
.. _route_capped: route_capped.rst
