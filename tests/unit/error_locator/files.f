rtl/gf_pkg.sv
rtl/gf_inverse.sv
rtl/rs_position.sv
rtl/rs_quadratic.sv
rtl/rs_syndrome.sv
rtl/rs_solver.sv
rtl/error_locator.sv
tests/unit/error_locator/error_locator_tb.sv
