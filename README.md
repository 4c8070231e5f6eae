# Taiko-OVP

Taiko-OVP parses and rewrites VXLAN-GPE and LISP-GPE overlay headers for four ingress lanes of a data-center spine switch. Each lane takes one 128-byte header window every eight cycles at 1.0 GHz, recognizes the overlay by UDP port and flags, looks up the instance and then the inner destination in a map-cache, and sends the window on with its outer header replaced by a rewrite template. The block is built on ASAP7 as a top level (`taiko_ovp`) with two hardened partitions: the lane (`ovp_lane`), placed four times from one abstract, and the map-cache (`ovp_map_cache`), placed once. A register ring on its own 100 MHz clock loads every table.

![Routed top level: lanes 0 and 1 on the north band, the map-cache in the middle, lanes 2 and 3 mirrored on the south band](doc/taiko_ovp.png)

## Targets and results

The RTL is frozen at commit a7632f3, and the outlines are fixed from it (the plan, Area and outlines). Layout figures come from one rebuild of every level from an empty build folder on commit 75e4f7f, which repeated the figures of commit aa096c8 exactly. The sign-off figures come from whole sign-off runs of that layout on commit 7de5cb1, with the bumps of commit 8a7de63, recorded in `runs/signoff.csv` and `runs/2026-12-23_bumps_survivors.rst`. Slack is at SS with 5% OCV and 30 ps of setup uncertainty, hold at FF.

| target | limit | lane | map-cache | top | from |
|---|---|---|---|---|---|
| sign-off (`signoff run signoff/LEVEL.toml`) | SIGNOFF PASS | PASS | PASS | PASS | `build/signoff/LEVEL/report.json` |
| setup and hold at sign-off, extracted, every mode and corner | met | +22.6 ps, +5.1 ps | +11.0 ps, +7.6 ps | +54.6 ps, +12.8 ps | sign-off `slack` |
| flat timing, top with every partition, `func` and `shift` at SS and FF | met | | | setup +47.1 ps, hold +6.2 ps at worst | `make check-flat` |
| static IR drop | 0.5%, 0.5%, 2.5% | 0.43% | 0.30% | 1.27% (VDD), 1.17% (VSS) | sign-off `ir` |
| core clock, routed, flow's mode | 1.0 GHz | +21.9 ps | +3.0 ps | +46.6 ps | `make final-LEVEL` (`final.rpt`) |
| hold, routed | met at FF | +6.1 ps | +8.6 ps | +12.8 ps | `final.rpt` |
| core clock, placed, `func` mode, before the tree | WNS no worse than -50 ps | +4.3 ps | -73.8 ps, over the bound | +22.8 ps | `make place-LEVEL` (`place_func.rpt`) |
| throughput | 125 Mpps a lane, 500 a block | 125 | 500 | 500 | benches, `FIGURE mpps` |
| latency, first beat in to first beat out | 32 cycles | 22 at the lane pins | | 25 | top bench, `FIGURE latency_cycles` |
| lookup latency at the lane pins | 9 cycles | | 8 | | map-cache bench, `FIGURE lookup_latency_cycles` |
| utilization of the frozen design | 56% | 56.4% | 56.0% | | the plan, Area and outlines |
| utilization, placed | 56% within 3 points | 58.4% | 57.1% | | `make check-outline-LEVEL` |
| core aspect | near square, 1.3 at most | 1.001 | 1.296 | | `make check-outline-LEVEL` |
| channels between partitions | 10 um | | | 9.774, 9.986, 9.994 um | `make check-outline-taiko_ovp` |
| routing layers | M1 to M6 in partitions, M7 at the top | M6 | M6 | M7, M8 and M9 power only | flow settings, floorplan check |
| SLVT share | 28% | 0% | 0% | 0% | `make check-slvt-LEVEL` |
| cells, placed | about 24,000, 19,000, 10,000 | 30,609 | 12,991 | 20,329 | `place.rpt`; 155,700 in all against 125,000 |
| global-route overflow, routed | none | 1 | 7 | 2, both in channels, each one track over the adjusted capacity with free tracks | `route.rpt`, `congestion_repair.rpt` |
| router DRC markers | none | 0 | 0 | 0 | `route.rpt` |
| coverage, lines and branches | 90% | 100%, 99.6% | 98.6%, 97.6% | 99.3%, 99.3% | sign-off `coverage` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 20 | 29, 20 | 29, 17 | sign-off `mutants` |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass | sign-off `drc`, `lvs` |

The top's static drop rests on the partitions' currents being drawn at every 5.4 um along their M6 supply straps, where the top's M7 straps cross them, as the views now write those straps. With whole straps as single pin shapes, the analysis drew each partition's current down its centre line, and the top's first sign-off read 4.95% and 5.99% on the layout before the freeze (`runs/2026-12-23_freeze_outlines_drop.rst`).

## Status

The design is built at full size, frozen, and signed off: the lane, the map-cache and the top each give SIGNOFF PASS on commit 7de5cb1, and `signoff/pending` is empty. The closed and open items:

| item | state |
|---|---|
| specification, plan and review table (`doc/`) | written; the review table covers the plan's review and a second reading |
| RTL of every unit at full size, SRAM models and wrappers | frozen at commit a7632f3; `REQUEST_QUEUE_DEPTH` is 2. From here an RTL change needs a reason from a report, a review or a failing test |
| outlines | fixed from 56% of the frozen design and derived in the plan; the map-cache's core went from 514 to 497 rows |
| benches of every level, reference model, mutants, coverage | pass at every level under sign-off; coverage runs in CI |
| constraints by mode, flow through GDS, floorplan and scan check | done; the flow fails on an unmatched constraint, an unconstrained endpoint, an illegal macro or an unconnected supply |
| lane and map-cache sign-off | SIGNOFF PASS (`runs/signoff.csv`) |
| top sign-off | SIGNOFF PASS (`runs/signoff.csv`); with each bump pad over a crossing of its rail's M8 and M9 straps, the static drop is 1.27% against 2.5% |
| flat timing across the hierarchy with extracted parasitics | met in both modes at SS and FF (`make check-flat`); the top's port paths are left to sign-off at the top |
| the project's own checks | scan shift, four-state reset, skew and insertion, SLVT share, outlines and channels, flat timing: all pass on this layout, and each fails its bad case |
| `make signoff` | rebuilds every level to GDS, then runs sign-off on each level and the project's checks. Its steps were run one by one from an empty build folder, and `make -n signoff` goes through in a fresh clone, but it has not been run end to end as one command |
| CI (`.ci/run`) | passes in 1,736 s on 12 cores in a fresh clone of commit ffd277f with the CI settings of commit 4366040, which later commits change only in documents, over the 20-minute aim. The top's mutants are the longest path, because their mutated bench compiles for about 10 minutes |
| surviving mutants | the map-cache's counter survivor is caught by the run `counter_wrap`. Of the 7 left, 5 were traced as equivalent at the ports, the map-cache's ring-node survivor differs only under a reset pulse shorter than the interface allows, and the top's spare-key survivor sits in logic that the top's pins can't reach (`runs/2026-12-23_bumps_survivors.rst`). None is proved formally |
| the late change (ECO) | not started |

Sign-off's own commands are the sign-off. The project's own checks in `checks/` cover only what it does not measure.

The size is over the plan: the lanes hold four 1,024-bit windows and their stripped copies in flops, and the top's staging uses two-beat register slices, as `runs/2026-12-22_first_synthesis.rst` explains. The map-cache's placed WNS before the clock tree is 73.8 ps short on its new outline. Repair after the tree recovers it, and its sign-off passes with +11.0 ps.

## Using the repository

| command | what it does |
|---|---|
| `make -j 4 ci` | the test command: benches, coverage and mutants at every level under sign-off, the lane through placement with its floorplan and scan check, equivalence of the placed lane with its RTL, and the early sign-off of every level |
| `make` | every level to its finished layout and GDS |
| `make place-LEVEL`, `make final-LEVEL`, `make gds-LEVEL` | one level to a stage (LEVEL is `ovp_lane`, `ovp_map_cache` or `taiko_ovp`) |
| `make checks` | the project's own checks on the newest layouts (`checks/README.rst`) |
| `make signoff` | every level rebuilt to GDS, sign-off of the lane, the map-cache and the top, and the project's checks with their bad cases |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

The sign-off command `signoff` is a tool that the project needs, beside the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator. Build results go to `build/`, which you can make a link to a folder on a large disk.

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`) and the design review (`design_review.rst`) |
| `rtl/` | the RTL, one module per file; `models/` holds the SRAM models named to sign-off |
| `tb/` | the testbenches of the three levels and the reference model |
| `constraints/` | the constraints of each level, by mode |
| `flow/` | one script per layout stage, and the settings of each level |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's own tools |
