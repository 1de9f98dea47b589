keep_count[0]_reg
keep_count[1]_reg
keep_count[2]_reg
keep_count[3]_reg
keep_count[4]_reg
u_config_parser.window_length[0]_reg
u_config_parser.window_length[1]_reg
u_config_parser.window_length[2]_reg
u_config_parser.window_length[3]_reg
u_config_parser.window_length[4]_reg
u_config_parser.window_length[5]_reg
u_config_parser.window_length[6]_reg
u_config_parser.window_length[7]_reg
u_config_parser.window_length[8]_reg
