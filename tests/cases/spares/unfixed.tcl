[spare spare_sw15_mux2] setPlacementStatus PLACED
puts "spare_case: spare_sw15_mux2 set PLACED"
