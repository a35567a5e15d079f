# Buffers that placement and repair add have no supply connections until a
# global connect; the rules come from the power grid stage.
global_connect
