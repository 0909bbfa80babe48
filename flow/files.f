# Design sources, relative to the repository root
rtl/top/reset_sync.v
rtl/top/clock_forward.v
rtl/top/clock_reset.v
rtl/top/camera_pads.v
rtl/top/sdram_pads.v
rtl/top/pdet_top.v
