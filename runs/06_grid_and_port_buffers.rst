Run 6: narrower M9 straps and port buffers
==========================================

The layout was rebuilt with 0.6 um M9 straps at 2.7 um pitch and buffers on
bare inputs, then sign-off ran the groups that run 5 had failed or that the
change could move (``--only drc,electrical,ir,routing,slack``).

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between:
         reg_rst_n, rst_n
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.004022 ns (at least 0), scan_in[1] to
         u_time_interp.g_lane[1].interpolated_q[14]$_DFF_P_/SI
   FAIL  drc          3 of 4 items passed
         fail rule/M5.W.3: 1886 of 'M5 horizontal width may not be an even
         integer multiple of its minimum width' at (239.76, 78.75) ...

The M7 markers of run 5 are gone. The new M5 markers are the SRAMs' own via
stacks from M4 to M9. Under a 0.6 um strap they take five cuts and a 480 nm M5
landing, which is 20 times the minimum width. Two cuts a stack give a 138 nm
landing, as the rails' stacks already have.

The reset inputs' buffers were inserted but were gone after repair, while those
of the other ports stayed. They are now marked dont-touch. The scan inputs had
no buffer at all, because the ports were buffered before the chains were
stitched. The buffer pass now runs again after stitching, which also adds the
delay that the hold path from ``scan_in[1]`` missed by 4 ps.

========================  ==========  =========
figure                    run 5       run 6
========================  ==========  =========
M7.W.2 markers            484         0
M5.W.3 markers            0           1,886
bare input ports          4           2
hold slack, FF            +7.7 ps     -4.0 ps
========================  ==========  =========
