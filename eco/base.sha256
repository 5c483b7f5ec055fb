bdd4310049ea2c858bbb5f713ca2725e936667bbcf87e6cb7082016a273b9e83  build/final/6_final.def
baaa374199a0ee83c9a0576d3373f47eee8a5888ffa8b3fe494cb214845f2ff4  build/eco/round2/6_final.def
2e4f8408090025b819867e1167ccfa4fe33ac5a99ef2422a9010469291396921  build/eco-c/round2/6_final.def
