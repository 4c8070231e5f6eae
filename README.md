# Taiko-OVP

Taiko-OVP parses and rewrites VXLAN-GPE and LISP-GPE overlay headers for four ingress lanes of a data-center spine switch. Each lane takes one 128-byte header window every eight cycles at 1.0 GHz, recognizes the overlay by UDP port and flags, looks up the instance and then the inner destination in a map-cache, and sends the window on with its outer header replaced by a rewrite template. The block is built on ASAP7 as a top level (`taiko_ovp`) with two hardened partitions: the lane (`ovp_lane`), placed four times from one abstract, and the map-cache (`ovp_map_cache`), placed once. A register ring on its own 100 MHz clock loads every table.

![Routed top level: lanes 0 and 1 on the north band, the map-cache in the middle, lanes 2 and 3 mirrored on the south band](doc/taiko_ovp.png)

## Targets and results

Figures come from commit 11473df (layout, one rebuild of every level; the lane and the map-cache are unchanged since) and the sign-off runs named in the last column. The whole sign-off runs of the partitions were made on commit eee757c, and the top's on commit a1cb2db, all recorded in `runs/signoff.csv`. Slack is at SS with 5% OCV and 30 ps of setup uncertainty, hold at FF.

| target | limit | lane | map-cache | top | from |
|---|---|---|---|---|---|
| core clock, placed, `func` mode | 1.0 GHz, WNS no worse than -50 ps | +4.3 ps | -17.2 ps | +30.3 ps | `make place-LEVEL` (`place_func.rpt`) |
| core clock, routed, flow's mode | 1.0 GHz | +21.9 ps | +5.7 ps | -20.3 ps | `make final-LEVEL` (`final.rpt`) |
| hold, routed | met at FF | +6.1 ps | +7.2 ps | +10.5 ps | `final.rpt` |
| throughput | 125 Mpps a lane, 500 a block | 125 | 500 | 500 | benches, `FIGURE mpps` |
| latency, first beat in to first beat out | 32 cycles | 22 at the lane pins | | 25 | top bench, `FIGURE latency_cycles` |
| lookup latency at the lane pins | 9 cycles | | 8 | | map-cache bench, `FIGURE lookup_latency_cycles` |
| utilization, placed | 56% | 58.7% | 55.3% | | `place.rpt` |
| channels between partitions | 10 um | | | 9.774, 9.986, 9.994 um | `make check-outline-taiko_ovp` |
| routing layers | M1 to M6 in partitions, M7 at the top | M6 | M6 | M7, M8 and M9 power only | flow settings, floorplan check |
| SLVT share | 28% | 0% | 0% | 0% | `make check-slvt-LEVEL` |
| cells, placed | about 24,000, 19,000, 10,000 | 30,609 | 12,963 | 20,335 | `place.rpt`; 155,700 in all against 125,000 |
| global route overflow, routed | none | 1 | 16 | 2 (0 in the channels) | `route.rpt` |
| router DRC markers | none | 0 | 0 | 0 | `route.rpt` |
| sign-off (`signoff run signoff/LEVEL.toml`) | SIGNOFF PASS | PASS | PASS | FAIL on gatesim (ring_reset) and ir, both in signoff/pending | `build/signoff/LEVEL/report.json` |
| setup and hold at sign-off, extracted, every mode and corner | met | +22.6 ps, +5.1 ps | +5.8 ps, +5.3 ps | +4.0 ps, +0.2 ps | sign-off `slack` |
| static IR drop | 0.5%, 0.5%, 2.5% | 0.43% | 0.28% | 5.99%, over its limit (pending) | sign-off `ir` |
| coverage, lines and branches | 90% | 100%, 99.6% | 98.6%, 97.6% | 99.3%, 99.3% | sign-off `coverage` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 20 | 28, 20 | 29, 17 | sign-off `mutants` |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass | sign-off `drc`, `lvs` |

## Status

The design is built at full size and taken through GDS at every level on its designed floorplan. It is not signed off: the lane and the map-cache give SIGNOFF PASS, and the top fails two checks that stand in `signoff/pending`. The closed and open items:

| item | state |
|---|---|
| specification, plan and review table (`doc/`) | written; the review table covers the plan's review and a second reading |
| RTL of every unit at full size, SRAM models and wrappers | done; `REQUEST_QUEUE_DEPTH` is 2; not frozen yet |
| benches of every level, reference model, mutants, coverage | pass at every level under sign-off; coverage is not in CI yet |
| constraints by mode, flow through GDS, floorplan and scan check | done; the flow fails on an unmatched constraint, an unconstrained endpoint, an illegal macro or an unconnected supply |
| placed timing within 50 ps at every level | met in the `func` mode |
| lane and map-cache sign-off | SIGNOFF PASS (`runs/signoff.csv`) |
| top sign-off | open: static drop 4.95% and 5.99% against 2.5% over the map-cache, and the top bench's `ring_reset` run fails at gate level from an all-ones start (`runs/2026-12-23_top_first_signoff.rst`) |
| flat timing across the hierarchy with extracted parasitics | open: the project's check (`make check-flat`) was last run before the SRAM clock nets were renamed, when it found unread parasitics on 20 nets and a -40.6 ps shift-mode path from `rst_n` |
| RTL freeze, outlines as limits, `make signoff` in one target | open |
| the late change (ECO) | not started |

Sign-off's own commands are the sign-off. The project's own checks in `checks/` cover only what it does not measure (scan shift, four-state reset, skew, SLVT share, outlines and channels, flat timing).

The size is over the plan: the lanes hold four 1,024-bit windows and their stripped copies in flops, and the top's staging uses two-beat register slices, as `runs/2026-12-22_first_synthesis.rst` explains.

## Using the repository

| command | what it does |
|---|---|
| `make -j 4 ci` | the test command: benches and mutants at every level under sign-off, the lane through placement with its floorplan and scan check, equivalence of the placed lane with its RTL, and the early sign-off of every level |
| `make` | every level to its finished layout and GDS |
| `make place-LEVEL`, `make final-LEVEL`, `make gds-LEVEL` | one level to a stage (LEVEL is `ovp_lane`, `ovp_map_cache` or `taiko_ovp`) |
| `make checks` | the project's own checks on the newest layouts (`checks/README.rst`) |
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
