# ---------------------------------------------------------------------------
# lyssa_cabac_uhd_frozen.toml: frozen start of the UHD layout ECO
# ---------------------------------------------------------------------------

# Written by scripts/uhd_logic.py; make uhd-patch fails when it differs.

[frozen]
start  = "build/uhd/start/lyssa_cabac_eco.def"
keep   = ["placement", "clock_tree", "pins", "outline"]
reason = "the UHD logic joins the routed release 1.3 layout; the start cells keep their places and the tree its buffers, less the 213 cells whose logic the patch replaces and with the 9 new flops on leaves of their siblings' branches"
except = [
  "_37685_",
  "_37686_",
  "_37688_",
  "_37690_",
  "_37691_",
  "_37692_",
  "_37693_",
  "_37694_",
  "_37696_",
  "_37697_",
  "_37699_",
  "_37700_",
  "_37702_",
  "_37703_",
  "_37906_",
  "_37909_",
  "_37910_",
  "_37911_",
  "_37912_",
  "_37913_",
  "_37915_",
  "_37916_",
  "_37917_",
  "_37918_",
  "_37919_",
  "_37921_",
  "_55612_",
  "_55615_",
  "_55616_",
  "_55617_",
  "_55618_",
  "_57570_",
  "_58033_",
  "_58034_",
  "_58035_",
  "_58036_",
  "_58037_",
  "_58038_",
  "_58040_",
  "_58041_",
  "_58042_",
  "_58051_",
  "_58056_",
  "_58057_",
  "_58058_",
  "_58061_",
  "_58062_",
  "_58066_",
  "_58067_",
  "_58068_",
  "_58069_",
  "_58070_",
  "_58074_",
  "_58078_",
  "_58079_",
  "_58101_",
  "_58104_",
  "_58105_",
  "_58106_",
  "_58107_",
  "_58108_",
  "_58109_",
  "_58110_",
  "_58111_",
  "_58112_",
  "_58113_",
  "_58114_",
  "_58115_",
  "_58116_",
  "_58117_",
  "_58118_",
  "_58119_",
  "_58120_",
  "_58121_",
  "_58122_",
  "_58123_",
  "_58124_",
  "_58125_",
  "_58126_",
  "_58127_",
  "_58128_",
  "_58129_",
  "_58130_",
  "_58131_",
  "_58132_",
  "_58133_",
  "_58134_",
  "_58135_",
  "_58136_",
  "_58138_",
  "_58139_",
  "_58140_",
  "_58141_",
  "_58142_",
  "_58143_",
  "_58144_",
  "_58145_",
  "_58146_",
  "_58147_",
  "_58148_",
  "_58149_",
  "_58150_",
  "_58152_",
  "_58153_",
  "_58154_",
  "_58155_",
  "_58156_",
  "_58157_",
  "_58158_",
  "_58159_",
  "_58160_",
  "_58161_",
  "_58162_",
  "_58163_",
  "_58164_",
  "_58165_",
  "_58166_",
  "_58167_",
  "_58168_",
  "_58169_",
  "_58170_",
  "_58171_",
  "_58172_",
  "_58173_",
  "_58174_",
  "_58175_",
  "_58176_",
  "_58177_",
  "_58178_",
  "_58179_",
  "_58180_",
  "_58181_",
  "_58182_",
  "_58183_",
  "_58184_",
  "_58185_",
  "_58186_",
  "_58187_",
  "_58188_",
  "_58189_",
  "_58190_",
  "_58191_",
  "_58192_",
  "_58193_",
  "_58194_",
  "_58195_",
  "_58196_",
  "_58197_",
  "_58198_",
  "_58199_",
  "_58200_",
  "_58201_",
  "_58202_",
  "_58203_",
  "_58204_",
  "_58205_",
  "_58206_",
  "_58207_",
  "_58208_",
  "_58209_",
  "_58210_",
  "_58211_",
  "_58212_",
  "_58213_",
  "_58214_",
  "_58215_",
  "_58216_",
  "_58217_",
  "_58218_",
  "_58219_",
  "_58220_",
  "_58221_",
  "_58222_",
  "_58223_",
  "_58224_",
  "_58225_",
  "_58226_",
  "_58227_",
  "_58228_",
  "_58229_",
  "_58230_",
  "_58231_",
  "_58232_",
  "_58233_",
  "_58234_",
  "_58235_",
  "_58236_",
  "_58237_",
  "_58238_",
  "_58262_",
  "_58396_",
  "_58397_",
  "_58398_",
  "_58399_",
  "_58400_",
  "_58401_",
  "_58402_",
  "_60158_",
  "_60159_",
  "_60160_",
  "_60161_",
  "_60162_",
  "_60163_",
  "_60164_",
  "_60165_",
  "_60166_",
  "_60167_",
  "_60168_",
  "_60169_",
  "_60170_",
  "_60171_",
  "_60172_",
  "load_slew49892",
  "u_binarizer.u_front.pos_x[7]$_DFFE_PP0P_",
  "u_binarizer.u_front.unit_count[7]$_DFFE_PP0P_",
  "u_binarizer.u_front.sl_width_m1[7]$_DFFE_PP0P_",
  "u_binarizer.u_front.pf_col[7]$_DFFE_PP_",
  "u_binarizer.u_front.pf_wide$_DFFE_PP_",
  "u_binarizer.u_front.div_rem[13]$_DFFE_PP_",
  "u_binarizer.u_front.div_rem[14]$_DFFE_PP_",
  "u_coder.u_bits.group_run[25]$_DFFE_PP0P_",
  "u_coder.u_bits.group_run[26]$_DFFE_PP0P_",
]
