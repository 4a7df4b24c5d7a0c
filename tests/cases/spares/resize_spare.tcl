[spare spare_sw20_inv0] swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
puts "spare_case: spare_sw20_inv0 resized to sg13g2_inv_2"
