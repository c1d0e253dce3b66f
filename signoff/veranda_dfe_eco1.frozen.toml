# Frozen table of ECO 1, written by eco/scripts/frozen_table.py
[frozen]
start = "build/veranda_dfe/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_out0.lane_erase_reg",
    "u_out1.lane_erase_reg",
    "u_out2.lane_erase_reg",
    "u_out3.lane_erase_reg",
    "u_out4.lane_erase_reg",
    "u_out5.lane_erase_reg",
    "u_out6.lane_erase_reg",
    "u_out7.lane_erase_reg",
    "request_address[3]_reg",
    "u_master.lane_access_reg",
    "_09220_",
    "_09223_",
    "_09228_",
    "_09229_",
    "_09232_",
    "_09233_",
    "_09236_",
    "_09237_",
    "_09240_",
    "_09241_",
    "_09244_",
    "_09245_",
    "_09247_",
    "_09251_",
    "_09253_",
    "_09255_",
    "_09256_",
    "_09258_",
    "_09259_",
    "_09261_",
    "_09262_",
    "_09264_",
    "_09265_",
    "_09269_",
    "_09273_",
    "_09274_",
    "_09276_",
    "_09277_",
    "_09279_",
    "_09280_",
    "_09282_",
    "_09283_",
    "_09285_",
    "_09286_",
    "_09288_",
    "_09292_",
    "_09294_",
    "_09296_",
    "_09297_",
    "_09299_",
    "_09300_",
    "_09302_",
    "_09303_",
    "_09305_",
    "_09306_",
    "_09310_",
    "_09314_",
    "_09315_",
    "_09317_",
    "_09318_",
    "_09320_",
    "_09321_",
    "_09323_",
    "_09324_",
    "_09326_",
    "_09327_",
    "_09329_",
    "_09333_",
    "_09335_",
    "_09337_",
    "_09338_",
    "_09340_",
    "_09341_",
    "_09343_",
    "_09344_",
    "_09346_",
    "_09347_",
    "_09350_",
    "_09354_",
    "_09355_",
    "_09357_",
    "_09358_",
    "_09360_",
    "_09361_",
    "_09363_",
    "_09364_",
    "_09366_",
    "_09367_",
    "_09369_",
    "_09373_",
    "_09375_",
    "_09377_",
    "_09378_",
    "_09380_",
    "_09381_",
    "_09383_",
    "_09384_",
    "_09386_",
    "_09387_",
    "_09390_",
    "_09391_",
    "_09394_",
    "_09395_",
    "_09398_",
    "_09399_",
    "_09402_",
    "_09403_",
    "_09406_",
    "_09407_",
    "_09409_",
    "_09411_",
    "_09413_",
    "_09414_",
    "_09416_",
    "_09417_",
    "_09419_",
    "_09420_",
    "_09422_",
    "_09423_",
    "_09425_",
    "_09426_",
    "_09428_",
    "_09429_",
    "_09431_",
    "_09432_",
    "_09434_",
    "_09435_",
    "_09437_",
    "_09438_",
    "_09440_",
    "_09442_",
    "_09444_",
    "_09445_",
    "_09447_",
    "_09448_",
    "_09450_",
    "_09451_",
    "_09453_",
    "_09454_",
    "_09456_",
    "_09457_",
    "_09459_",
    "_09460_",
    "_09462_",
    "_09463_",
    "_09465_",
    "_09466_",
    "_09468_",
    "_09469_",
    "_09471_",
    "_09473_",
    "_09475_",
    "_09476_",
    "_09478_",
    "_09479_",
    "_09481_",
    "_09482_",
    "_09484_",
    "_09485_",
    "_09487_",
    "_09488_",
    "_09490_",
    "_09491_",
    "_09493_",
    "_09494_",
    "_09496_",
    "_09497_",
    "_09499_",
    "_09500_",
    "_09502_",
    "_09504_",
    "_09506_",
    "_09507_",
    "_09509_",
    "_09510_",
    "_09512_",
    "_09513_",
    "_09515_",
    "_09516_",
    "_09536_",
    "_09538_",
    "_10056_",
    "_10134_",
    "_10840_",
    "_10842_",
    "_10844_",
    "_10845_",
    "_10848_",
    "_10850_",
    "_10851_",
    "_10852_",
    "_10854_",
    "_10856_",
    "_10857_",
    "_10858_",
    "_10859_",
    "_10860_",
    "_10861_",
    "_10863_",
    "_10865_",
    "_10866_",
    "_10867_",
    "_10870_",
    "_10871_",
    "_10872_",
    "_10873_",
    "_10874_",
    "_10875_",
    "_10876_",
    "_10877_",
    "_10878_",
    "_10879_",
    "_10881_",
    "_10882_",
    "_10883_",
    "_10884_",
    "_10885_",
    "_10886_",
    "_10887_",
    "_10888_",
    "_10889_",
    "_10890_",
    "_10892_",
    "_10893_",
    "_10894_",
    "_10895_",
    "_10896_",
    "_10897_",
    "_10898_",
    "_10899_",
    "_10900_",
    "_10901_",
    "_10903_",
    "_10904_",
    "_10905_",
    "_10906_",
    "_10907_",
    "_10908_",
    "_10909_",
    "_10910_",
    "_10911_",
    "_10912_",
    "_10914_",
    "_10915_",
    "_10916_",
    "_10917_",
    "_10918_",
    "_10919_",
    "_10920_",
    "_10921_",
    "_10922_",
    "_10923_",
    "_10925_",
    "_10926_",
    "_10927_",
    "_10928_",
    "_10929_",
    "_10930_",
    "_10931_",
    "_10932_",
    "_10933_",
    "_10934_",
    "_10936_",
    "_10937_",
    "_10938_",
    "_10939_",
    "_10940_",
    "_10941_",
    "_10942_",
    "_10943_",
    "_10944_",
    "_10945_",
    "_10947_",
    "_10948_",
    "_10949_",
    "_10950_",
    "_10951_",
    "_10952_",
    "_10953_",
    "_10954_",
    "_10955_",
    "_10956_",
    "_10958_",
    "_10959_",
    "_10960_",
    "_10961_",
    "_10962_",
    "_10963_",
    "_10964_",
    "_10965_",
    "_10966_",
    "_10967_",
    "_10969_",
    "_11002_",
    "_11012_",
    "_11013_",
    "_11020_",
    "_11021_",
    "_11022_",
    "_11025_",
    "_11027_",
    "_11029_",
    "_11030_",
    "_11032_",
    "_11033_",
    "_11034_",
    "_11037_",
    "_11041_",
    "_11044_",
    "_11045_",
    "_11046_",
    "_11047_",
    "_11049_",
    "_11050_",
    "_11051_",
    "_11054_",
    "_11055_",
    "_11057_",
    "_11058_",
    "_11059_",
    "_11060_",
    "_11062_",
    "_11063_",
    "_11064_",
    "_11066_",
    "_11067_",
    "_11068_",
    "_11070_",
    "_11071_",
    "_11072_",
    "_11074_",
    "_11075_",
    "_11118_",
    "_11119_",
    "_11123_",
    "_11125_",
    "_11126_",
    "_11130_",
    "_11141_",
    "_11142_",
    "_11143_",
    "_11144_",
    "_11145_",
    "_11146_",
    "_11147_",
    "_11148_",
    "_11149_",
    "_11150_",
    "_11151_",
    "_11164_",
    "_11165_",
    "_11166_",
    "_11221_",
    "_11403_",
    "_11404_",
    "_11406_",
    "_11407_",
    "_11409_",
    "_11410_",
    "_11412_",
    "_11413_",
    "_11415_",
    "_11416_",
    "_11418_",
    "_11420_",
    "_11422_",
    "_11423_",
    "_11425_",
    "_11426_",
    "_11428_",
    "_11429_",
    "_11431_",
    "_11432_",
    "_11434_",
    "_11435_",
    "_11437_",
    "_11438_",
    "_11440_",
    "_11441_",
    "_11443_",
    "_11444_",
    "_11446_",
    "_11447_",
    "_11449_",
    "_11450_",
    "place2442",
    "place2443",
    "place2445",
    "place2460",
    "place2481",
    "place2482",
    "place2483",
    "place2484",
    "place2485",
    "place2486",
    "place2487",
    "place2488",
    "place2535",
    "place2598",
    "place3201",
]
reason = "the LANEERASE flops are new clock sinks; a register that synthesis named anew leaves under its old name and comes under the new one; the cells removed are start gates whose every load moved to the patch"
