# ----------------------------------------------------------------------
# block_revision.ports
# Nets and pins that the revision gates join
# ----------------------------------------------------------------------
# An input port takes a net by name, or the net on a pin. An output port
# takes each pin listed for it off its net. The names come from
# synthesis and stand in release 1.2's reference and layout alike.
#
# addr_nonzero is NAND2 _101128_'s output, access_addr != 0. value_in
# is the net by which result_value[k] enters ack_rdata[k]'s direct path,
# and value_out takes that path's two pins on the final gate, whose
# first input is the direct load enable (_042677_, or its complement
# _042676_ on the OA332 bits). The Gray conversion keeps result_value.
#
# port          kind  object

addr_nonzero    net   _027561_

value_in[0]     net   _029132_
value_out[0]    pin   _135997_/A2
value_out[0]    pin   _135997_/A3
value_in[1]     net   _012001_
value_out[1]    pin   _135999_/A2
value_out[1]    pin   _135999_/A3
value_in[2]     net   _026901_
value_out[2]    pin   _136001_/A2
value_out[2]    pin   _136001_/A3
value_in[3]     net   _026902_
value_out[3]    pin   _136002_/A2
value_out[3]    pin   _136002_/A3
value_in[4]     net   _026903_
value_out[4]    pin   _136003_/A2
value_out[4]    pin   _136003_/A3
value_in[5]     net   _012005_
value_out[5]    pin   _136004_/A2
value_out[5]    pin   _136004_/A3
value_in[6]     net   _012006_
value_out[6]    pin   _136006_/A2
value_out[6]    pin   _136006_/A3
value_in[7]     net   _012007_
value_out[7]    pin   _136008_/A2
value_out[7]    pin   _136008_/A3
