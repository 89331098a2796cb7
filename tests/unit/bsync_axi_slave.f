rtl/common/bsync_reset_sync.sv
rtl/top/bsync_axi_slave.sv
tests/unit/bsync_axi_slave_tb.sv
