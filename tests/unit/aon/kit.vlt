`verilator_config

// Kit models carry lint findings that are not ours to fix
lint_off -file "*/ihp-sg13g2/libs.ref/*"
