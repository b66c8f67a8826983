=============================================================
r25: release 1.2's layout on the sustained and mask workloads
=============================================================

Before any change to the design, ``make lp-baseline`` ran sign-off's power
check alone on the layout that release 1.2 handed off (rebuilt and held to
its digest, run r24): ``signoff/halfbeak_eco1.toml`` on the sustained
workload, and ``signoff/halfbeak_lp_baseline.toml`` on the mask workload,
with release 1.2's bench and the mask test of ``eco/mask_workload.patch``.
The verdicts are not the point; the mask run reads 61.89 mW against the
revision's goal of 60.0 mW. ``scripts/power_breakdown.py`` broke each run
down. Both at TT, 889 ps, with 2 mW charged to each SRAM:

==========================  ==================  ==================
Figure (mW)                 Sustained workload  Mask workload
==========================  ==================  ==================
Charged in all              67.76               61.89
From the models             47.76               41.89
Internal                    38.75               36.16
Switching                   7.71                4.44
Leakage                     1.30                1.30
Macros, charged             49.06               49.08
Sequential cells            8.66                6.92
Combinational cells         6.63                2.48
Clock tree                  3.40                3.41
==========================  ==================  ==================

The sustained figure equals the one that release 1.2 recorded. By unit,
the standard cells of each lane draw 3.37 to 3.55 mW on the sustained
workload and 2.02 to 2.08 mW on the mask workload, the clock tree 3.3 mW
on both, the output stage 0.45 mW and the 3,768 hold buffers 0.42 and
0.20 mW; the other units draw under 0.4 mW each. Logic that synthesis
flattened is counted with the unit of the registers that it feeds.

====================================  ======================  ======================
Macro (model mW, clock duty)          Sustained workload      Mask workload
====================================  ======================  ======================
Table macros, each                    3.16 to 3.25, 99.2%     3.17 to 3.24, 99.9%
Table macros, eight together          25.57                   25.60
Edge buffer 0                         1.94, 59.0%             1.79, 54.7%
Edge buffer 1                         1.56, 46.5%             1.69, 51.5%
====================================  ======================  ======================

Every table macro is clocked in nearly every cycle on both workloads, and
its model's power follows its clock duty, not its data. The mask workload
lowers the logic's power, because a zero ``ux`` or ``uy`` leaves rows of
the dot products constant, but leaves the macros as they were: the read
skip is where its power is.
