set ::so::net "VSS"
set ::so::watts [list "u_tile0" "0.03" "u_tile1" "0.03" "u_tile2" "0.03" "u_tile3" "0.03" "u_tile4" "0.03" "u_tile5" "0.03" "u_tile6" "0.03" "u_tile7" "0.03"]
