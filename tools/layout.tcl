# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. Unbounded it left
# 0.94 ns between the registers of clk. The bound keeps the three trees at one insertion target.
set cts_options {-max_skew 0.15}
