Hosta-GPE integration notes
===========================

These notes are for the SoC team that places Hosta-GPE between the stereo matcher and object fusion. The ports and
packets are in the interface specification, and the function in the block specification.

Clocks
------

========== ========= ===================== ==========================================
clock      period    uncertainty (setup,   source
                     hold)
========== ========= ===================== ==========================================
clk_core   909 ps    27 ps, 8 ps           SoC core PLL
clk_disp   1,250 ps  27 ps, 8 ps (assumed) the stereo matcher's clock
========== ========= ===================== ==========================================

The two clocks are asynchronous and may come from unrelated sources. The block needs no phase relation between them.
In scan shift both run at 10 ns from the tester, with ``scan_en`` high.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers, so the SoC's clock tree must deliver the
block's clock pins balanced to its own port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - reason
   * - s_axis_disp_tdata, tuser, tlast, tvalid
     - clk_disp
     - 625 ps max, 0 min
     - 
     - the matcher is across the fabric
   * - s_axis_disp_tready
     - clk_disp
     - 
     - 625 ps max, 0 min
     - the matcher is across the fabric
   * - m_axis_res_tdata, tuser, tlast, tvalid
     - clk_core
     - 
     - 365 ps max, 0 min
     - fusion is adjacent
   * - m_axis_res_tready
     - clk_core
     - 365 ps max, 0 min
     - 
     - fusion is adjacent
   * - all ports in scan shift
     - both
     - 2 ns
     - 2 ns
     - a fifth of the 10 ns shift period

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load. Every output comes straight from a
register, and ``m_axis_res_tready`` drives only the skid buffer's control registers.

Resets
------

Both resets are asynchronous and low active, and each is synchronized inside the block. Either may be asserted
alone or both together, in any order, and each must stay low for at least 16 ``clk_disp`` cycles (20 ns) with both
clocks running. ``rst_core_n`` clears the configuration, so the SoC must send a configuration packet after it.
``rst_disp_n`` keeps the configuration and aborts only the frame being received. The block accepts no beat on the
disparity stream while the logic behind it is in reset, and ``s_axis_disp_tready`` stays low after a core reset
until the grid clear (128 ``clk_core`` cycles) has ended.

After a core reset a result packet in progress is cut off without ``tlast``. Fusion must discard a partial packet
and find the next packet by ``tuser`` bit 0.

Configuration rules
-------------------

A configuration is applied from the next frame, and each frame result carries the configuration number
(``config_id``) of the configuration that it used. A configuration report can arrive before the results of frames
that were already in flight, so fusion must read the segment bounds of a result from the configuration with that
number, not from the newest one.

Sample stride and segment bounds
--------------------------------

A segment gets a plane only if its points come from at least two image rows and span some width. With the camera
at height ``h`` above the ground and focal length ``f`` in pixels, ground at depth ``Z`` lies on image row
``v = cy + f h / Z``. The sampled rows are ``stride`` pixels apart, so each segment that must get a plane needs

.. code-block:: text

   f x h x (1 / bound[s] - 1 / bound[s+1]) >= 2 x stride        (pixels)

For example, with f = 1,000 px and h = 1.2 m, a segment from 40 to 60 m spans 10 rows, so the stride must be 5 or
less. A segment that fails this rule is reported invalid, its cells are classified against the nearest valid plane
in front of it, and columns whose points have no usable plane report unknown.

Power and IR drop
-----------------

The block's supply pins are on M9. The IR analysis assumes 3 mW for each point-store macro and 2 mW for each grid
bank at full activity, since the SRAM views are abstract. The static drop within the block is held to 3% per rail.
The SoC's own grid drop adds to this, so the SoC must share out its drop budget between its levels.
