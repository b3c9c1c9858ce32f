bcfb2e32a96b69be9454a361d287b0cfde0d8918  6_final.def
8eb577aea460b89288975992f05642776d3435ba  6_final.v
f970eefed1ad4291b1acea09d3f51370fb78987d  5_route.sdc
