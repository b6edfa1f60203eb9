# Three macros in each side stack. The lower two face their data edges
# across one shared channel, and the upper two face their port 1 tie edges
# across no more than their halos, so the top macro's data edge faces the
# rows at the top of the core.

# stacking steps on the grid
set data_step [expr {ceil(($mat_height + $min_channel) / $grid_pitch) * $grid_pitch}]
set tie_step [expr {ceil(($mat_height + 2 * $halo) / $grid_pitch) * $grid_pitch}]
set channel [expr {$data_step - $mat_height}]

# top edges, from the lowest macro resting on the core's south edge
set low_top [expr {ceil(($core_ly + $mat_height - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
set middle_top [expr {$low_top + $data_step}]
set top_edge [expr {$middle_top + $tie_step}]
set top_strip [expr {$core_uy - $top_edge - $halo}]
if {$top_strip < 4 * $row_height} {
    utl::error FLW 950 "[format %.2f $top_strip] um of rows above the top macros, under four rows"
}
set top_rows_fenced 1

# bank A, west edge, address and control pins facing east
set tops [list $low_top $middle_top $top_edge]
foreach unit {u_mat0 u_mat1 u_mat2} top $tops orient {R180 MY R180} {
    place_at [macro_of_unit $unit] $core_lx [expr {$top - $mat_height}] $orient
}

# bank B, east edge, address and control pins facing west
set east_x [snap_site [expr {$core_ux - $mat_width}] down]
foreach unit {u_mat3 u_mat4 u_mat5} top $tops orient {MX R0 MX} {
    place_at [macro_of_unit $unit] $east_x [expr {$top - $mat_height}] $orient
}

# Between the stacks: the centre column, then the frame ring flipped so
# that its tie edge meets the noise memory's across the two halos alone and
# its control edge shares the east strip with bank B.
set ring [macro_of_unit u_ring_ram]
lassign [size_of $ring] ring_width ring_height
set between [expr {$east_x - $core_lx - $mat_width}]
set control_width [expr {($between - $mat_width - $ring_width - 2 * $halo) / 2.0}]
set centre_x [snap_site [expr {$core_lx + $mat_width + $control_width}] down]
set ring_x [snap_site [expr {$centre_x + $mat_width + 2 * $halo}] up]

place_at [macro_of_unit u_noise_ram] $centre_x [expr {$top_edge - $mat_height}] R0
place_at [macro_of_unit u_state_ram] $centre_x [expr {$top_edge - $data_step - $mat_height}] MX
place_at $ring $ring_x [expr {$top_edge - $ring_height}] MY

set east_strip [expr {$east_x - $ring_x - $ring_width}]
set west_strip [expr {$centre_x - $core_lx - $mat_width}]
if {min($east_strip, $west_strip) < 2 * $halo + 4 * $row_height} {
    utl::error FLW 951 "control strips of [format %.2f $west_strip] and [format %.2f $east_strip] um"
}
utl::info FLW 952 "macro top edges [format %.2f $low_top] / [format %.2f $middle_top] / [format %.2f $top_edge] um, data channel [format %.2f $channel] um, tie gap [format %.2f [expr {$tie_step - $mat_height}]] um, control strips [format %.2f $west_strip] and [format %.2f $east_strip] um"
