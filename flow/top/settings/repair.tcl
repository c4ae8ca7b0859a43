# Top repair settings

# Port buffer of each strobe, which drives the wire across its lane to the
# gate in the channel (about 135 um)
set strobe_port_buffer BUFx16f_ASAP7_75t_SL
