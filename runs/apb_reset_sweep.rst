apb_reset_sweep: an APB reset right after START at a slow core_clk
==================================================================

The formal check of the seed-41 mutant (``make formal``) failed when every
``apb_clk`` period may hold only one or two ``core_clk`` edges with free
jitter. Its trace showed an APB reset right after a ``START`` whose request
the core still takes, ``BUSY`` reading 0 after the reset while the job runs,
and a second ``START`` accepted. This run looked for the same behaviour with
regular clocks, on the unchanged RTL.

Set-up
------

A copy of the top bench with one more test ran in Verilator with sign-off's
options. It starts an exact job (``MODE`` 0, ``KSTEPS`` 2, ``BLOCKS`` 4, 32
result beats, streams always valid), asserts ``apb_rst_n`` 0 to 3 ``apb_clk``
cycles after the ``START``'s access for 40, 50, 60, 80 or 120 ns, and then
reads ``STATUS`` and writes a second ``START`` in the first accesses after the
reset, in either order. ``apb_clk`` is 10 ns. Each ``core_clk`` period ran at
16 phases against ``apb_clk`` and 0 to 3 idle ``apb_clk`` cycles before the
``START``, 2,560 runs a period, and a finer grid near the limit ran 256 runs
a period with the shortest reset right after the ``START``. The copy reads the
core's capture and busy level through the hierarchy, which the project's
bench may not do, so it is not committed. Its results are the figures below.

Results
-------

==============  ======  ========  ==================  ====================  =============
``core_clk``    runs    job lost  ``BUSY`` 0 during   second ``START``      results wrong
                                  the job             accepted in the job
==============  ======  ========  ==================  ====================  =============
0.833 to 12 ns  2,560   0         0                   0                     0
13.0, 13.3 ns   256     0         0                   0                     0
13.4 ns         256     0         2                   2                     0
14.0 ns         256     0         18                  18                    0
14.5 ns         256     0         34                  34                    24
15 ns           2,560   0         24                  24                    24
20 ns           2,560   0         128                 128                   32
40 ns           2,560   160       848                 1,264                 448
==============  ======  ========  ==================  ====================  =============

The periods of 0.833 to 12 ns were 0.833, 2.5, 3.3, 5, 7, 10 and 12 ns.
Where the results are wrong, the core took the second request in the middle
of the first job: at 15 ns beats 8 to 15 of 32 were wrong and the rest never
came, and the job did not finish. Where the second ``START`` was accepted but
not taken, the first job's results were right and the second job never ran.

.. code-block:: text

   sweep: cfg_req 1 at 988.100 ns
   sweep: internal APB reset_n 0 at 1008.100 ns
   sweep: cfg_req 0 at 1018.100 ns
   sweep: core captures a request at 1028.125 ns (capture 1)
   sweep: internal APB reset_n 1 at 1048.100 ns
   sweep: access 0 at 1058.100 ns: STATUS, data 00000000, pslverr 0, core_busy 1, captures 1, results 0/32

Cause
-----

The first access after the reset takes its data at the last ``apb_clk`` edge
in reset, 60 ns after the request rose when a 40 ns reset follows the
``START`` at once. The busy synchronizer then shows the core's busy level of
20 ns earlier, and the core raises that level at its third edge after the
request. ``BUSY`` therefore misses the job when three ``core_clk`` periods
exceed 40 ns, from 13.4 ns on, which the finer grid confirms.

At the specified 0.833 ns, and at every bring-up period up to 13.3 ns, the
sweep found nothing. The specification (*Configuration and status
crossing*) and the interface description now state the limit and a rule for
bring-up: after an APB reset, wait three ``core_clk`` periods and two
``apb_clk`` cycles before reading ``BUSY`` or writing ``START``. The RTL is
unchanged, because the RTL is frozen and the specified clocks are not
affected. A design fix would have the core ignore a request while it is busy
and keep ``START`` refused after an APB reset until the busy synchronizer has
settled. It is left to the next release.

Not run
-------

The project's simulator, the synchronizer's late-bit model, seeds other than
1, stream gaps, stalls and update-mode jobs, pin changes other than 1 ns after
an ``apb_clk`` edge, and whether a core reset recovers the engine after a
wrong restart.
