c35c66cd7ccbd4d928eafa2f1e1418630d44dc15f9ecf9170c8ca8527c9d5577  build/flow/6_final.def
f908cd49c6c9e3e66a9988d0d301e52c7f51d328ff57ebfc6d8aa8afac549a1a  build/flow/6_final.v
