Runs
====

Each row is one run of the flow as the commit left it, with the figures from its
reports in ``build/LEVEL/reports/``. Timing is at the SS corner with scan flops,
clock gates, 5% OCV and 3% setup uncertainty, with ideal clocks until a tree is
built. A record of each run that decided something is beside this file.

====  =======  =====  ==========  ========  ========  =====  ========  ====  ============  ========================
Run   Commit   Level  Stage       WNS (ps)  TNS (ns)  Hold   Overflow  DRC   Cell area     Record
====  =======  =====  ==========  ========  ========  =====  ========  ====  ============  ========================
P1    811ce35  slice  placement   -202      -85.6     --     --        --    88,492 cells  ``first_synthesis.rst``
P1    811ce35  top    placement   -1,381    -8.0      --     --        --    37,099 cells  ``first_synthesis.rst``
P2    a5a30ca  slice  placement   -69.7     -2.48     --     --        --    9,523 um2     ``placement_timing.rst``
P2    a5a30ca  top    placement   -972.6    -8.74     --     --        --    250,901 um2   ``placement_timing.rst``
P3    a5a30ca  slice  placement   -50.6     -0.28     --     --        --    9,912 um2     ``placement_timing.rst``
P4    be4ea0f  slice  placement   +32.8     0         --     --        --    10,020 um2    ``placement_timing.rst``
P4    be4ea0f  top    placement   +27.3     0         --     --        --    257,046 um2   ``placement_timing.rst``
R1    be4ea0f  slice  route       +8.9      0         +8.8   541,820   448k  65% util      ``routing_trial.rst``
O1    3922b02  slice  glob. rte.  --        --        --     227,756   --    100 um wide   ``slice_outline.rst``
O4    3922b02  slice  glob. rte.  --        --        --     7,948     --    180 um wide   ``slice_outline.rst``
O6    3922b02  slice  glob. rte.  --        --        --     2,162     --    200 um wide   ``slice_outline.rst``
R2    9d0c2b3  slice  route       +16.0     0         +8.9   --        0     60% util      ``slice_outline.rst``
T1    0427985  top    placement   -331.7    -18.49    --     --        --    257,205 um2   ``top_layout.rst``
T3    9d0c2b3  top    tree        -61.9     -0.42     -34    --        --    258,732 um2   ``top_layout.rst``
R3    c8f0952  slice  ECO         +18.8     0         +11.3  --        0     60.0% util    ``first_signoff.rst``
R3    c8f0952  top    ECO         +7.7      0         +14.8  --        0     55.0% util    ``first_signoff.rst``
R4    cab6bf7  slice  ECO         +15.9     0         +10.8  --        0     61.1% util    ``clock_trunks.rst``
R4    77608d4  top    ECO         +2.7      0         +12.3  --        0     54.6% util    ``clock_trunks.rst``
R5    4bcaa15  top    ECO         +39.0     0         +10.1  --        0     54.7% util    ``clock_trunks.rst``
R6    62a9f26  slice  ECO         +15.9     0         +10.8  --        0     61.1% util    ``shift_views.rst``
R6    62a9f26  top    ECO         +55.4     0         +14.3  --        0     55% util      ``shift_views.rst``
R7    175f43a  top    ECO         +71.9     0         +10.5  --        0     55% util      ``closure_signoff.rst``
R8    fee38e0  top    ECO         +72.5     0         +10.5  --        0     55% util      ``closure_signoff.rst``
R9    0f50a78  slice  ECO         +15.9     0         +10.8  --        0     61% util      ``release.rst``
R9    0f50a78  top    ECO         +72.5     0         +10.5  --        0     55% util      ``release.rst``
R10   315cad5  slice  ECO         +18.7     0         +10.7  --        0     61% util      ``clock_budget.rst``
R10   315cad5  top    ECO         +15.3     0         +10.4  --        0     55% util      ``clock_budget.rst``
R11   fa8e1f5  top    ECO         +19.6     0         +13.6  --        0     55% util      ``clock_budget.rst``
R12   b9e3e23  top    ECO         +22.4     0         +5.9   --        0     55% util      ``clock_budget.rst``
R13   dc59f82  slice  ECO         +18.7     0         +10.7  --        0     61% util      ``release_1_1.rst``
R13   dc59f82  top    ECO         +22.4     0         +15.8  --        0     55% util      ``release_1_1.rst``
R14a  fee7e9e  slice  ECO         +28.2     0         +10.6  --        0     61% util      ``repairs.rst``
R14a  fee7e9e  top    ECO         -70.1     -0.55     +13.2  --        0     55% util      ``repairs.rst``
R14b  fb2eb2d  slice  ECO         +24.0     0         +11.0  --        0     61% util      ``repairs.rst``
R14b  fb2eb2d  top    ECO         +18.1     0         +14.2  --        0     55% util      ``repairs.rst``
R14c  69c1e8a  top    ECO         -67.4     -1.93     +3.0   --        0     55% util      ``repairs.rst``
R14   9b9af2d  slice  ECO         +24.0     0         +11.0  --        0     61% util      ``repairs.rst``
R14   9b9af2d  top    ECO         +21.8     0         +14.5  --        0     55% util      ``repairs.rst``
R15   26c7879  slice  ECO         +24.0     0         +11.0  --        0     61% util      ``trunk_margins.rst``
R15   26c7879  top    ECO         +20.0     0         +15.1  --        0     55% util      ``trunk_margins.rst``
R15b  e684555  top    ECO         +18.0     0         +15.1  --        0     55% util      ``trunk_margins.rst``
R16a  7fc4c11  slice  ECO         +8.8      0         +10.9  --        0     61% util      ``bfp_mend.rst``
R16a  7fc4c11  top    ECO         -22.5     -0.29     +13.7  --        0     55% util      ``bfp_mend.rst``
R16   2f5419e  top    ECO         +27.6     0         +14.2  --        0     55% util      ``bfp_mend.rst``
====  =======  =====  ==========  ========  ========  =====  ========  ====  ============  ========================

Hold, global-route overflow and DRC counts come with the clock tree and
routing. O runs are global routes straight after placement, in scratch copies,
to judge the slice's outline. R1's WNS and hold are after global-route repair (functional mode, SS
and FF), and its DRC count is the forced detailed route's first pass. P3 is P2's RTL with the full-adder cell left out
of synthesis; P4 adds setup repair after global placement and the reset tree.
Cell area of the top counts its own cells, SRAMs and slices.
