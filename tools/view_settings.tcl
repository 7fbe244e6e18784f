# Time the inputs of a gate one by one. With scan_en held at 0, laypnr finds
# gate inputs that carry one signal behind the scan flip-flops and adds a
# multi-input switching delay to their arcs (53.8 ps on the 900 MHz grade's
# worst CORDIC path), which sign-off's timer does not. The views must describe
# the layout as it was signed off.
set_joint_inputs 0
