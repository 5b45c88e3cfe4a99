set "::so::activity(clk_core)" {2.125e+09 0.5}
set "::so::activity(tck)" {0 0}
set "::so::activity(test_mode)" {0 0}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(din)" {4e+08 0.5}
set "::so::activity(u_clk.u_mux.port_buffer_clk_core_1.Y)" {2.125e+09 0.5}
set "::so::activity(input1.Y)" {0 0}
set "::so::activity(u_clk.u_mux.u_select.Y)" {2.125e+09 0.5}
set "::so::activity(clock_trunk_0.Y)" {2.125e+09 0.5}
set "::so::activity(u_clk.u_gate_core.u_icg.GCLK)" {2.125e+09 0.5}
set "::so::activity(u_clk.u_gate_div2.u_icg.GCLK)" {1.0625e+09 0.25}
set "::so::activity(clock_clk_core_leaf_0.Y)" {2.125e+09 0.5}
set "::so::activity(clock_clk_div2_leaf_0.Y)" {1.0625e+09 0.25}
set "::so::activity(u_ffe._10_.GCLK)" {5e+08 0.12}
set "::so::activity(clock_clk_core_gate0_leaf_0.Y)" {5e+08 0.12}
set "::so::activity(u_clk.phase\$_DFF_P_.CLK)" {2.125e+09 0.5}
set "::so::activity(u_clk.phase\$_DFF_P_.D)" {1.0625e+09 0.5}
set "::so::activity(u_clk.phase\$_DFF_P_.QN)" {1.0625e+09 0.5}
set "::so::activity(u_clk.phase\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_clk.phase\$_DFF_P_.SI)" {4e+08 0.5}
set "::so::activity(u_ffe.acc\[0\]\$_DFF_P_.CLK)" {5e+08 0.12}
set "::so::activity(u_ffe.acc\[0\]\$_DFF_P_.D)" {1e+08 0.5}
set "::so::activity(u_ffe.acc\[0\]\$_DFF_P_.QN)" {1e+08 0.5}
set "::so::activity(u_ffe.acc\[0\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_ffe.acc\[0\]\$_DFF_P_.SI)" {1.0625e+09 0.5}
set "::so::activity(u_ffe.acc\[1\]\$_DFF_P_.CLK)" {5e+08 0.12}
set "::so::activity(u_ffe.acc\[1\]\$_DFF_P_.D)" {5e+07 0.5}
set "::so::activity(u_ffe.acc\[1\]\$_DFF_P_.QN)" {5e+07 0.5}
set "::so::activity(u_ffe.acc\[1\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_ffe.acc\[1\]\$_DFF_P_.SI)" {1e+08 0.5}
set "::so::activity(u_vit_a.q\$_DFF_P_.CLK)" {1.0625e+09 0.25}
set "::so::activity(u_vit_a.q\$_DFF_P_.D)" {2e+08 0.5}
set "::so::activity(u_vit_a.q\$_DFF_P_.QN)" {2e+08 0.5}
set "::so::activity(u_vit_a.q\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_vit_a.q\$_DFF_P_.SI)" {5e+07 0.5}
set "::so::activity(spare_dffcore_i00_0.CLK)" {2.125e+09 0.5}
set "::so::activity(spare_dffcore_i00_0.D)" {0 0}
set "::so::activity(spare_dffcore_i00_0.QN)" {0 1}
set "::so::activity(spare_dffcore_i00_0.SE)" {0 0}
set "::so::activity(spare_dffcore_i00_0.SI)" {2e+08 0.5}
set "::so::activity(spare_dffdiv2_i00_0.CLK)" {1.0625e+09 0.25}
set "::so::activity(spare_dffdiv2_i00_0.D)" {0 0}
set "::so::activity(spare_dffdiv2_i00_0.QN)" {0 1}
set "::so::activity(spare_dffdiv2_i00_0.SE)" {0 0}
set "::so::activity(spare_dffdiv2_i00_0.SI)" {0 1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
