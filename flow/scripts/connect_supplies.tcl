# Supply connections for new buffers, with the rules of the power grid stage
global_connect
