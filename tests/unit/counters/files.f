rtl/lea_pkg.sv
rtl/gf_pkg.sv
rtl/reset_sync.sv
rtl/sync_bits.sv
rtl/clock_divider.sv
rtl/axi_regs.sv
rtl/error_counters.sv
rtl/error_records.sv
rtl/trace_lane.sv
rtl/trace_trigger.sv
rtl/trace_ram_256x64.sv
rtl/models/fakeram_256x64.sv
tb/BUFx4_ASAP7_75t_L.sv
tests/unit/counters/tb_counters.sv
