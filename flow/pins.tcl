# Pin sides
# Pixels enter west and results leave east, both in the mid-height band beside the input stage
# and the compare unit. AHB sits north and clocks, resets and scan south, both over the
# coefficient column. The placer then spreads each group near the logic it serves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set column_half [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / 2.0 / $dbu}]
set band_half 87.5

set band [format "%.2f-%.2f" [expr {$middle_y - $band_half}] [expr {$middle_y + $band_half}]]
set column [format "%.2f-%.2f" [expr {$middle_x - $column_half}] [expr {$middle_x + $column_half}]]

set_io_pin_constraint -region left:$band -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region right:$band -pin_names [get_ports {m_axis_*}]
set_io_pin_constraint -region top:$column -pin_names [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*]
  hready hrdata[*] hreadyout hresp}]
set_io_pin_constraint -region bottom:$column -pin_names [get_ports {clk hclk rst_n hresetn scan_en test_mode
  scan_in[*] scan_out[*]}]
