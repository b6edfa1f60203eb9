# Every macro of the top row sits against the core's north edge with its
# data edge facing down. The state memory stands in the logic below the
# noise memory, clear of both stacks, so that its other three pin edges
# face cells and every channel of the side stacks opens into logic.

# Stacking steps on the grid: two data edges share the lower channel, and
# the top macro's data edge faces the middle macro's tie edge. That strip
# is only three rows deep, because the lower channel takes the rest of the
# height that a 2:1 die of this area leaves.
set pair_step [expr {ceil(($mat_height + $min_channel) / $grid_pitch) * $grid_pitch}]
set upper_step [expr {ceil(($mat_height + 2 * $halo + $tie_rows * $row_height + 3 * $row_height) / $grid_pitch) * $grid_pitch}]

# top edges, from the top row down to the core's south edge
set top_edge [expr {floor(($core_uy - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
set middle_top [expr {$top_edge - $upper_step}]
set low_top [expr {$middle_top - $pair_step}]
if {$low_top - $mat_height < $core_ly} {
    utl::error FLW 955 "side stacks reach [format %.2f [expr {$low_top - $mat_height}]] um, below the core"
}

# bank A, west edge, address and control pins facing east
set tops [list $low_top $middle_top $top_edge]
foreach unit {u_mat0 u_mat1 u_mat2} top $tops orient {R180 MY MY} {
    place_at [macro_of_unit $unit] $core_lx [expr {$top - $mat_height}] $orient
}

# bank B, east edge, address and control pins facing west
set east_x [snap_site [expr {$core_ux - $mat_width}] down]
foreach unit {u_mat3 u_mat4 u_mat5} top $tops orient {MX R0 R0} {
    place_at [macro_of_unit $unit] $east_x [expr {$top - $mat_height}] $orient
}

# top row between the stacks: the noise memory, then the frame ring flipped
# so that the two tie edges meet across their halos
set ring [macro_of_unit u_ring_ram]
lassign [size_of $ring] ring_width ring_height
set between [expr {$east_x - $core_lx - $mat_width}]
set control_width [expr {($between - $mat_width - $ring_width - 2 * $halo) / 2.0}]
set centre_x [snap_site [expr {$core_lx + $mat_width + $control_width}] down]
set ring_x [snap_site [expr {$centre_x + $mat_width + 2 * $halo}] up]
place_at [macro_of_unit u_noise_ram] $centre_x [expr {$top_edge - $mat_height}] R0
place_at $ring $ring_x [expr {$top_edge - $ring_height}] MY

# The state memory is centred between the stacks, with its port 0 data
# strip against the noise memory's data strip. A band of logic rows between
# them drew multiplier operand registers away from their multipliers below
# the state memory.
set data_strip 30.0
set state_limit [expr {$top_edge - $mat_height - 2 * ($halo + $data_strip)}]
set state_top [expr {floor(($state_limit - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
set state_x [snap_site [expr {$core_lx + $mat_width + ($between - $mat_width) / 2.0}] down]
place_at [macro_of_unit u_state_ram] $state_x [expr {$state_top - $mat_height}] MX

set pocket [expr {$state_x - $core_lx - $mat_width}]
utl::info FLW 956 "macro top edges [format %.2f $low_top] / [format %.2f $middle_top] / [format %.2f $top_edge] um, state memory top edge [format %.2f $state_top] um, [format %.2f $pocket] um of rows beside it"
