# Settings that break the plan: another utilization target
set utilization 0.70
set macro_halo 2.0
