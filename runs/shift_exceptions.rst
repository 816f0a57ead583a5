Reset removal and exception reach in scan shift
===============================================

This record compares the scan-shift constraints of release 1.0 with those of commit 3d5004b, both timed on the routed base layout of release 1.0 (its build, at commit 54011b4, with the SDC swapped). The sign-off command's timing checks ran on it twice: ``signoff run signoff/rv40_recon.toml --only slack,clocks,constrained,exceptions,sdc`` with the 1.0 SDC, and the same with ``crossings`` added and the new SDC, each with its own ``--out``. The endpoint counts of each exception are those that the command's exceptions check reports for each SDC line. The other checks were not run for this comparison; release 1.1 runs them all (run ``release_1_1``).

What changed
------------

In shift, ``test_mode`` bypasses both reset synchronizers, so ``rst_n`` and ``apb_presetn`` drive the flip-flops' reset pins straight from their ports. The 1.0 SDC bounded every path from each reset port to one period of its own clock and removed its hold check (``set_false_path -hold -from``), which left removal untimed at every reset pin: 950 core pins and 101 APB pins in the 1.0 enable-tree report. That exception inside one clock had neither a proof nor an assertion. The new SDC keeps no exception on a reset port inside its own clock, so recovery and removal are timed at every reset pin against the clock of the pin's domain. Only the path of each reset into the other domain's peer-reset synchronizer, which takes it as data, keeps a bound of one period with no hold check (``-from`` the port ``-to`` the other clock).

``scan_en`` had input delays against both clocks, so the bounds between the clocks also took it, as launched by the other clock, at 12,924 core scan enables and 166 APB ones, which their comment did not name. ``scan_en`` now has a single reference, the core clock. Its paths into the APB chain and the APB clock gates are bounded by an exception of their own (one period, no hold check; the tester changes ``scan_en`` only while both clocks are stopped), and the bounds between the clocks start at the clocks' registers (``all_registers -clock``) instead of at the clocks.

The functional SDC is unchanged, and so is the functional exception at the synchronizers' own reset pins.

Excepted endpoints by exception
-------------------------------

Each exception is a ``set_max_delay`` with its ``set_false_path -hold``, and both lines cover the same endpoints.

=====  ==========================================  ===========  ===========
mode   exception                                   release 1.0  commit 3d5004b
=====  ==========================================  ===========  ===========
shift  ``rst_n``, every endpoint                   953          none
shift  ``apb_presetn``, every endpoint             104          none
shift  ``rst_n`` to the APB clock                  none         1
shift  ``apb_presetn`` to the core clock           none         1
shift  ``scan_en`` to the APB clock                none         133
shift  APB clock to core clock                     12,940       none
shift  core clock to APB clock                     166          none
shift  APB registers to core clock                 none         15
shift  core registers to APB clock                 none         32
func   ``rst_n`` synchronizer                      3            3
func   ``apb_presetn`` synchronizer                3            3
func   APB to core                                 16           16
func   core to APB                                 33           33
=====  ==========================================  ===========  ===========

The sign-off command's figure of excepted endpoints, over both modes, falls from 28,436 to 474. The crossings check, run with the new SDC, passes (11 of 11).

What the new timing found
-------------------------

On the 1.0 layout the newly timed removal check missed at one place: ``rst_n`` to ``u_core_reset.first_stage`` in shift at the fast corner, by -0.020 ns (2 of 1,055 endpoints, 0.040 ns in all). The reset arrives through one input buffer in about 1.04 ns, while the synchronizer's clock arrives at about 0.98 ns plus the 0.05 ns hold uncertainty. The flow's hold repair now sees the same constraint and pads that path, and the release 1.1 layout meets removal in shift at every corner (run ``release_1_1``).

Not a fault, left alone: the functional mode keeps its exceptions at the synchronizers' first stages, whose reset is the asynchronous assertion that the synchronizer exists for.
