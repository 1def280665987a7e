# NEW REGISTERS AND THEIR NEIGHBOURS
# Tag[9:8] of a stage or entry is placed beside its Tag[7:6], whose flat bit
# index follows from the packed struct: tag sits at bits 287:280 of beat_t,
# 92:85 of each 111-bit request_t and 78:71 of each 97-bit command_t. Index i
# is the new register's own, two to an entry, Tag[8] first.
u_ingress/head_tag_high[*]$_DFFE_PP_      u_ingress/head[{286 + i}]$_DFFE_PP_
u_ingress/skid_tag_high[*]$_DFFE_PP_      u_ingress/skid[{286 + i}]$_DFFE_PP_
u_ingress/np_tag_high[*]$_DFFE_PP_        u_ingress/np_entries[{111 * (i // 2) + 91 + i % 2}]$_DFFE_PP_
u_ingress/cpl_cmd_tag_high[*]$_DFFE_PP_   u_ingress/cpl_cmd_tag[{6 + i}]$_DFFE_PP_
u_cpl/commands_tag_high[*]$_DFFE_PP_      u_cpl/commands[{97 * (i // 2) + 77 + i % 2}]$_DFFE_PP_
