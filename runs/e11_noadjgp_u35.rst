e11_noadjgp_u35: layer adjustments only at global routing
=========================================================

``flow/global_place.tcl`` set the global router's layer adjustments
(0.45, 0.35, 0.2 and 0.15 on met1 to met4) before global placement. The
placer reads them and swells cells in its routability passes by the reduced
capacity. This trial placed the s4_u35_m30_nohold floorplan with the
layers at full capacity and applied the adjustments only before the global
route of the band stage.

Wire length hardly changed, but the overflow fell and the slack improved.
With met3 and met4 adjusted by 0.1 instead, the values that the machine
notes give for a flat block with SRAMs, the same placement overflowed less
again (e12_noadjgp_adj10_u35)::

    s4:  [INFO GPL-1018] Final HPWL (um): 1676174.12
    e11: [INFO GPL-1018] Final HPWL (um): 1674357.40

====================== =========== ========== ========== ======================
Run                    HPWL (um)   WNS        TNS        Overflow
====================== =========== ========== ========== ======================
s4, adjusted placement 1,676,174   -1.52 ns   -37.4 ns   5,546 / 21,505
e11                    1,674,357   -1.55 ns   -6.7 ns    4,964 / 16,520
e12, met3, met4 at 0.1 1,674,357   -1.55 ns   -6.7 ns    4,134 / 12,462
====================== =========== ========== ========== ======================

The flow now leaves the adjustments out of placement and uses 0.45, 0.35,
0.1 and 0.1 at the band stage's global route, which matches the layout
settings of the later stages. Whether these adjustments leave enough room
for detailed routing was not checked, since no run routed in detail.
