# the gated flops must land within 5 ps of the other flops' mean arrival
set arrival_tolerance 0.005
