# Lane repair settings

set setup_margin 10
set port_buffer BUFx4_ASAP7_75t_L
set max_fanout 30
