96cd1d68daf9b2d7c49abbf5df0fd2a791b9485a  6_final.def
11ec8fa4f51fdaf5425f195d46ab1de2c47b96e0  6_final.v
f970eefed1ad4291b1acea09d3f51370fb78987d  5_route.sdc
