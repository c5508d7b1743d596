# Bank settings with the routing allowed one layer too high
export CORE_AREA = 0.54 0.54 130.68 93.42
export MAX_ROUTING_LAYER = M6
export SCAN_ENABLE_PORT = scan_en
