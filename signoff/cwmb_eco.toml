# ------------------------------------------------------------------
# cwmb_eco.toml  Sign-off of release 1.2, the functional ECO
# ------------------------------------------------------------------

# Release 1.1's routed database with the patches of eco/ (make eco); the RTL, testbench and model are the patched
# copy that make writes under build/eco/src

include = "signoff/cwmb.limits.toml"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/cwmb.v"
def   = "build/eco/flow/7_finish.def"
gds   = "build/eco/flow/7_finish.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# The ECO starts from release 1.1's routed database. The list under except is the report of `make eco-frozen`
# (build/eco/flow/reports/frozen_except.toml, from the start snapshot and 7_finish.def): every logic cell that the ECO
# removes, every flop that it adds, the clock buffers that it adds and the release flops whose clock pin it moves to
# another net of their clock. Gates of the new cones (eco_*), their ties, repair and hold buffers and the fill that
# closes the rows are added cells, which the kept items allow.
[frozen]
start  = "build/flow/9_eco.def"
keep   = ["pins", "pin_order", "outline", "ports", "placement", "clock_tree"]
reason = "functional ECO on release 1.1; the removed cells are the old cones of the changed registers, the added flops are the new registers on the clk_core tree and the MAC port release register on the clk_mac tree, the added clock buffers form each clock's subtree of new flops, tapped from one upper net of that clock, and five TAP registers that move to the falling edge of test_tck join the inverted test_tck net of test_tdo's register"
except = [
  # Old cones of the changed registers, swept once nothing reads them
  "_045813_", "_046615_", "_049429_", "_049799_", "_049815_", "_049816_", "_049872_", "_049873_", "_049874_",
  "_049875_", "_049876_", "_049877_", "_049878_", "_049879_", "_049880_", "_049881_", "_049882_", "_049883_",
  "_049884_", "_049885_", "_049886_", "_049887_", "_049896_", "_049897_", "_049898_", "_049899_", "_050410_",
  "_050511_", "_050512_", "_050513_", "_050514_", "_050516_", "_051239_", "_051240_", "_051241_", "_051242_",
  "_051243_", "_051244_", "_051245_", "_051246_", "_051247_", "_051248_", "_051249_", "_051280_", "_051316_",
  "_051317_", "_051531_", "_051565_", "_051566_", "_051567_", "_051568_", "_051569_", "_051570_", "_051571_",
  "_051572_", "_051573_", "_051574_", "_051575_", "_051576_", "_051577_", "_051578_", "_051899_", "_052913_",
  "_052925_", "_052926_", "_052927_", "_052928_", "_052929_", "_052930_", "_052931_", "_052932_", "_052933_",
  "_052934_", "_052935_", "_052936_", "_052937_", "_052938_", "_052939_", "_052940_", "_052941_", "_052942_",
  "_052943_", "_052944_", "_052945_", "_052946_", "_052947_", "_052948_", "_052949_", "_052950_", "_052951_",
  "_052952_", "_052953_", "_052954_", "_052955_", "_052956_", "_052957_", "_052958_", "_052959_", "_052960_",
  "_052961_", "_052962_", "_052963_", "_052964_", "_052965_", "_052966_", "_052967_", "_052968_", "_052969_",
  "_052970_", "_052971_", "_052972_", "_052973_", "_052974_", "_052975_", "_052976_", "_052977_", "_052978_",
  "_052979_", "_052980_", "_052981_", "_052982_", "_052983_", "_052984_", "_052985_", "_052986_", "_052987_",
  "_052988_", "_052989_", "_052990_", "_052991_", "_052992_", "_052993_", "_052994_", "_052995_", "_052996_",
  "_052997_", "_052998_", "_052999_", "_053000_", "_053001_", "_053002_", "_053003_", "_053004_", "_053005_",
  "_053006_", "_053007_", "_053008_", "_053009_", "_053010_", "_053011_", "_053012_", "_053013_", "_053014_",
  "_053015_", "_053016_", "_053017_", "_053018_", "_053019_", "_053020_", "_053021_", "_053022_", "_053023_",
  "_053024_", "_053025_", "_053026_", "_053027_", "_053028_", "_053029_", "_053030_", "_053031_", "_053032_",
  "_053033_", "_053034_", "_053035_", "_053036_", "_053037_", "_053038_", "_053039_", "_053040_", "_053041_",
  "_053042_", "_053043_", "_053044_", "_053045_", "_053046_", "_053047_", "_053048_", "_053049_", "_053050_",
  "_053051_", "_053052_", "_053053_", "_053054_", "_053404_", "_053414_", "_053415_", "_053416_", "_053417_",
  "_053418_", "_053419_", "_053420_", "_053421_", "_053422_", "_053423_", "_053424_", "_053425_", "_053426_",
  "_053427_", "_053428_", "_053429_", "_053430_", "_053431_", "_053432_", "_053433_", "_053434_", "_053435_",
  "_053436_", "_053437_", "_053438_", "_053439_", "_053440_", "_053441_", "_053442_", "_053443_", "_053444_",
  "_053445_", "_053446_", "_053447_", "_053448_", "_053449_", "_053450_", "_053451_", "_053452_", "_053453_",
  "_053454_", "_053455_", "_053456_", "_053457_", "_053458_", "_053459_", "_053460_", "_053461_", "_053462_",
  "_053463_", "_053464_", "_053465_", "_053466_", "_053467_", "_053468_", "_053469_", "_053470_", "_053471_",
  "_053472_", "_053473_", "_053474_", "_053475_", "_053476_", "_053477_", "_053478_", "_053479_", "_053480_",
  "_053481_", "_053482_", "_053483_", "_053484_", "_053485_", "_053486_", "_053487_", "_053488_", "_053489_",
  "_053490_", "_053491_", "_053492_", "_053493_", "_053494_", "_053495_", "_053496_", "_053497_", "_053498_",
  "_053499_", "_053500_", "_053501_", "_053502_", "_053503_", "_053504_", "_053505_", "_053506_", "_053507_",
  "_053508_", "_053509_", "_053510_", "_053511_", "_053512_", "_053513_", "_053514_", "_053515_", "_053516_",
  "_053517_", "_053518_", "_053519_", "_053520_", "_053521_", "_053522_", "_053523_", "_053524_", "_053525_",
  "_053526_", "_053527_", "_053528_", "_053529_", "_053530_", "_053531_", "_053532_", "_053533_", "_053534_",
  "_053535_", "_053536_", "_053537_", "_053538_", "_053539_", "_053540_", "_053541_", "_053542_", "_053543_",
  "_053544_", "_053545_", "_053546_", "_053547_", "_053548_", "_053549_", "_053550_", "_053551_", "_053552_",
  "_053553_", "_053554_", "_053555_", "_053556_", "_053557_", "_053558_", "_053559_", "_053560_", "_053561_",
  "_053562_", "_053563_", "_053564_", "_053565_", "_053566_", "_053567_", "_053568_", "_053569_", "_053570_",
  "_053571_", "_053572_", "_053573_", "_053574_", "_053575_", "_053576_", "_053577_", "_053578_", "_053579_",
  "_056114_", "_056126_", "_056127_", "_056128_", "_056129_", "_056130_", "_056131_", "_056132_", "_056133_",
  "_056134_", "_056135_", "_056136_", "_056137_", "_056138_", "_056139_", "_056140_", "_056141_", "_056142_",
  "_056143_", "_056144_", "_056145_", "_056146_", "_056147_", "_056148_", "_056149_", "_056150_", "_056151_",
  "_056152_", "_056153_", "_056154_", "_056155_", "_056156_", "_056157_", "_056158_", "_056159_", "_056160_",
  "_056161_", "_056162_", "_056163_", "_056164_", "_056165_", "_056166_", "_056167_", "_056168_", "_056169_",
  "_056170_", "_056171_", "_056172_", "_056173_", "_056174_", "_056175_", "_056176_", "_056177_", "_056178_",
  "_056179_", "_056180_", "_056181_", "_056182_", "_056183_", "_056184_", "_056185_", "_056186_", "_056187_",
  "_056188_", "_056189_", "_056190_", "_056191_", "_056192_", "_056193_", "_056194_", "_056195_", "_056196_",
  "_056197_", "_056198_", "_056199_", "_056200_", "_056201_", "_056202_", "_056203_", "_056204_", "_056205_",
  "_056206_", "_056207_", "_056208_", "_056209_", "_056210_", "_056211_", "_056212_", "_056213_", "_056214_",
  "_056215_", "_056216_", "_056217_", "_056218_", "_056219_", "_056220_", "_056221_", "_056222_", "_056223_",
  "_056224_", "_056225_", "_056226_", "_056227_", "_056228_", "_056229_", "_056230_", "_056231_", "_056232_",
  "_056233_", "_056234_", "_056235_", "_056236_", "_056237_", "_056238_", "_056239_", "_056240_", "_056241_",
  "_056242_", "_056243_", "_056244_", "_056245_", "_056246_", "_056247_", "_056248_", "_056249_", "_056250_",
  "_056251_", "_056252_", "_056253_", "_056254_", "_056255_", "_056256_", "_056257_", "_056258_", "_056259_",
  "_056260_", "_056261_", "_056262_", "_056263_", "_056264_", "_056265_", "_056266_", "_056267_", "_056268_",
  "_056269_", "_056270_", "_056271_", "_056272_", "_056273_", "_056274_", "_056275_", "_056276_", "_056277_",
  "_056278_", "_056279_", "_056280_", "_056281_", "_056282_", "_056283_", "_056284_", "_056285_", "_056286_",
  "_056287_", "_056288_", "_056289_", "_056290_", "_056291_", "_056292_", "_056293_", "_056294_", "_056295_",
  "_056296_", "_056297_", "_056298_", "_056299_", "_056300_", "_056301_", "_056302_", "_056303_", "_056304_",
  "_056305_", "_056306_", "_056307_", "_056308_", "_056309_", "_056310_", "_056311_", "_056312_", "_056313_",
  "_056314_", "_056315_", "_056316_", "_056317_", "_056318_", "_056319_", "_056320_", "_056321_", "_057393_",
  "_057394_", "_057395_", "_057396_", "_057397_", "_057398_", "_057399_", "_057400_", "_057401_", "_057402_",
  "_057403_", "_057404_", "_057405_", "_057410_", "_057412_", "_057414_", "_057415_", "_057417_", "_057418_",
  "_057882_", "_057883_", "_057884_", "_059684_", "_059685_", "_059686_", "_059687_", "_059688_", "_059689_",
  "_059690_", "_060782_", "_060783_", "_060784_", "_060785_", "_060786_", "_060787_", "_060788_", "_060789_",
  "_060790_", "_060791_", "_060792_", "_060793_", "_060795_", "_061430_", "_061431_", "_061548_", "_061805_",
  "_061806_", "_061807_", "_061808_", "_061809_", "_061810_", "_061811_", "_061812_", "_061813_", "_061814_",
  "_061815_", "_061816_", "_061817_", "_061818_", "_061819_", "_061820_", "_061821_", "_061822_", "_061823_",
  "_061824_", "_061825_", "_061826_", "_061827_", "_061828_", "_061829_", "_061830_", "_061831_", "_061832_",
  "_061833_", "_061834_", "_061835_", "_061836_", "_061837_", "_061838_", "_061839_", "_061840_", "_061841_",
  "_061842_", "_061843_", "_061844_", "_061845_", "_061846_", "_061848_", "_061849_", "_061850_", "_063923_",
  "_064193_", "_064194_", "_064195_", "_064196_", "_064982_", "_065539_", "_066465_", "_066471_", "_066472_",
  "_066473_", "_066474_", "_066475_", "_066476_", "_066477_", "_066478_", "_066479_", "_066480_", "_066481_",
  "_066482_", "_071126_", "_071127_", "_071128_", "_071339_", "_071340_", "_071341_", "_071342_", "_071343_",
  "_071344_", "_071354_", "_071355_", "_071356_", "_071357_", "_071358_", "_071359_", "_071360_", "_071361_",
  "_071362_", "_071363_", "_071364_", "_071365_", "_071366_", "_071367_", "_072387_", "_072388_", "_072389_",
  "_072390_", "_072391_", "_072392_", "_072393_", "_072394_", "_072395_", "_072396_", "_072399_", "_072400_",
  "_072402_", "_072403_", "_072404_", "_072405_", "_072406_", "_072407_", "_072408_", "_072409_", "_072410_",
  "_072411_", "_072412_", "_072413_", "_072414_", "_072415_", "_072416_", "_072417_", "_072418_", "_072419_",
  "_072420_", "_073083_", "_073084_", "_073085_", "_073086_", "_073087_", "_073088_", "_073089_", "_073090_",
  "_073091_", "_073092_", "_073093_", "_073094_", "_073095_", "_073096_", "_073097_", "_073098_", "_073099_",
  "_073100_", "_073101_", "_073150_", "_073151_", "_073152_", "_073153_", "_073154_", "_073155_", "_073156_",
  "_073157_", "_073158_", "_073159_", "_073160_", "_073161_", "_073162_", "_073163_", "_077745_", "_077746_",
  "_077747_", "_077788_", "_077789_", "_078330_", "_078331_", "_078332_", "_078333_", "_078334_", "_078335_",
  "_078336_", "_078337_", "_078338_", "_078339_", "_078340_", "_078341_", "_078365_", "_078366_", "_078367_",
  "_078368_", "_078476_", "_078477_", "_078478_", "_078479_", "_078480_", "_078481_", "_078613_", "_078614_",
  "_078615_", "_078618_", "_078619_", "_078620_", "_078779_", "_078780_", "_078781_", "_078782_", "_078783_",
  "_078784_", "_078785_", "_078786_", "_078791_", "_078792_", "_078793_", "_078794_", "_078795_", "_078831_",
  "_078832_", "_078833_", "_078840_", "_078841_", "_078842_", "_078843_", "_078844_", "_078845_", "_078872_",
  "_078873_", "_078917_", "_078918_", "_082218_", "_082219_", "_082318_", "_082321_", "_082323_", "_082324_",
  "_082325_", "_082327_", "_082328_", "_082329_", "_082330_", "_082331_", "_082332_", "_082334_", "_082336_",
  "_082337_", "_082338_", "_082339_", "_082346_", "_082347_", "_082348_", "_082349_", "_082350_", "_082351_",
  "_082353_", "_082354_", "_082355_", "_082356_", "_082357_", "_082358_", "_082359_", "_082360_", "_082361_",
  "_082362_", "_082363_", "_082364_", "_082365_", "_082366_", "_082367_", "_082368_", "_082369_", "_082370_",
  "_082372_", "_082373_", "_082374_", "_082375_", "_082376_", "_082377_", "_082378_", "_082379_", "_082380_",
  "_082381_", "_082382_", "_082383_", "_082384_", "_082385_", "_082386_", "_082387_", "_082389_", "_082390_",
  "_082391_", "_082392_", "_082394_", "_082395_", "_082397_", "_082398_", "_082399_", "_082400_", "_082402_",
  "_082403_", "_082404_", "_082405_", "_082406_", "_082407_", "_082408_", "_082409_", "_082410_", "_082411_",
  "_082412_", "_082413_", "_082414_", "_082415_", "_082416_", "_082417_", "_082418_", "_082419_", "_082420_",
  "_082421_", "_082422_", "_082423_", "_082424_", "_082425_", "_082426_", "_082427_", "_082428_", "_082429_",
  "_082430_", "_082431_", "_082432_", "_082433_", "_082434_", "_082435_", "_082436_", "_082437_", "_082438_",
  "_082716_", "_082717_", "_082718_", "_082719_", "_082720_", "_082721_", "_082858_", "_082882_", "_082903_",
  "_082904_", "_082905_", "_082906_", "_082940_", "_082943_", "_085357_", "_085358_", "_085359_", "_085360_",
  "_085361_", "_085362_", "_085363_", "_085364_", "_085365_", "_085366_", "_085367_", "_085368_", "_085369_",
  "_085370_", "_085371_", "_085372_", "_085373_", "_085374_", "_085375_", "_085376_", "_085377_", "_085378_",
  "_085379_", "_085380_", "_085381_", "_085382_", "_085383_", "_085384_", "_085385_", "_085386_", "_085387_",
  "_085388_", "_085389_", "_085390_", "_085391_", "_085392_", "_085393_", "_085394_", "_085395_", "_085396_",
  "_085397_", "_085398_", "_085399_", "_085400_", "_085564_", "_085565_", "_085566_", "_085567_", "_085568_",
  "_085569_", "_085570_", "_085571_", "_085572_", "_085573_", "_085574_", "_085584_", "_085585_", "_085586_",
  "_085587_", "_085588_", "_085589_", "_085590_", "_085591_", "_085592_", "_085593_", "_085594_", "_085595_",
  "_085596_", "_085597_", "_085598_", "_085599_", "_085600_", "_085601_", "_085602_", "_085603_", "_085604_",
  "_085605_", "_085606_", "_085607_", "_085608_", "_085609_", "_085610_", "_085611_", "_085612_", "_085613_",
  "_085614_", "_085615_", "_085616_", "_085617_", "_085618_", "_085619_", "_085620_", "_085621_", "_085622_",
  "_085623_", "_085624_", "_085625_", "_085626_", "_085627_", "_085628_", "_085629_", "_085630_", "_085631_",
  "_085632_", "_085633_", "_085634_", "_085635_", "_085636_", "_085637_", "_085638_", "_085639_", "_085640_",
  "_085641_", "_085642_", "_085643_", "_085644_", "_085645_", "_085646_", "_085647_", "_085648_", "_085649_",
  "_085650_", "_085651_", "_085652_", "_085653_", "_085654_", "_085655_", "_085656_", "_085657_", "_085658_",
  "_085659_", "_085660_", "_085661_", "_085662_", "_085663_", "_085664_", "_085665_", "_085666_", "_085667_",
  "_085668_", "_085669_", "_085670_", "_085671_", "_085672_", "_085673_", "_085674_", "_085675_", "_085676_",
  "_085677_", "_085678_", "_085679_", "_085680_", "_085681_", "_085682_", "_085683_", "_085684_", "_085685_",
  "_085686_", "_085687_", "_085688_", "_085689_", "_085690_", "_085691_", "_085692_", "_085693_", "_085694_",
  "_085695_", "_085696_", "_085697_", "_085698_", "_085699_", "_085700_", "_085701_", "_085702_", "_085703_",
  "_085704_", "_085705_", "_085706_", "_085707_", "_085708_", "_085709_", "_085710_", "_085711_", "_085712_",
  "_085713_", "_085714_", "_085715_", "_085716_", "_085717_", "_085718_", "_085719_", "_085720_", "_085721_",
  "_085722_", "_085723_", "_085724_", "_085725_", "_085726_", "_085727_", "_085728_", "_085729_", "_085730_",
  "_085731_", "_085732_", "_085733_", "_085734_", "_085735_", "_085736_", "_085737_", "_085738_", "_085739_",
  "_085740_", "_085741_", "_085742_", "_085743_", "_085744_", "_085745_", "_085746_", "_085747_", "_085748_",
  "_085749_", "_085750_", "_085751_", "_085752_", "_085753_", "_085755_", "_085756_", "_085757_", "_085758_",
  "_085759_", "_085760_", "_085761_", "_085762_", "_085763_", "_085764_", "_085765_", "_085766_", "_085979_",
  "_085980_", "_085981_", "_085982_", "_085983_", "_085984_", "_085985_", "_085986_", "_085987_", "_085988_",
  "_085989_", "_085990_", "_085991_", "_085992_", "_085993_", "_085994_", "_085995_", "_085996_", "_085997_",
  "_086000_", "_086001_", "_086004_", "_086005_", "_086006_", "_086007_", "_086008_", "_086009_", "_086010_",
  "_086011_", "_086012_", "_086013_", "_086015_", "_086016_", "_086017_", "_086018_", "_086019_", "_086020_",
  "_086021_", "_086022_", "_086023_", "_086024_", "_086025_", "_086026_", "_086027_", "_086028_", "_086029_",
  "_086030_", "_086033_", "_086034_", "_086035_", "_086036_", "_086037_", "_086038_", "_086039_", "_086040_",
  "_086041_", "_086042_", "_086043_", "_086044_", "_086045_", "_086046_", "_086047_", "_086048_", "_086049_",
  "_086050_", "_086053_", "_086054_", "_086055_", "_086056_", "_086057_", "_086058_", "_086059_", "_086060_",
  "_086063_", "_086064_", "_086065_", "_086066_", "_086067_", "_086068_", "_086069_", "_086070_", "_086071_",
  "_086072_", "_086073_", "_086074_", "_086075_", "_086076_", "_086077_", "_086078_", "_086081_", "_086082_",
  "_086083_", "_086084_", "_086085_", "_086086_", "_086087_", "_086088_", "_086089_", "_086090_", "_086091_",
  "_086092_", "_086093_", "_086094_", "_086095_", "_086096_", "_086097_", "_086098_", "_086099_", "_086100_",
  "_086101_", "_086102_", "_086103_", "_086104_", "_086105_", "_086106_", "_086107_", "_086108_", "_086109_",
  "_086110_", "_086111_", "_086112_", "_086113_", "_086114_", "_086115_", "_086116_", "_086117_", "_086118_",
  "_086119_", "_086120_", "_086121_", "_086122_", "_086123_", "_086124_", "_086125_", "_086126_", "_086127_",
  "_086128_", "_086129_", "_086130_", "_086131_", "_086132_", "_086133_", "_086134_", "_086135_", "_086136_",
  "_086137_", "_086138_", "_086139_", "_086140_", "_086141_", "_086142_", "_086143_", "_086163_", "_086617_",
  "_087232_", "_087233_", "_087921_", "_087922_", "_088207_", "_088208_", "_088209_", "_088210_", "_088211_",
  "_088212_", "_088213_", "_088214_", "_088215_", "_088216_", "_088217_", "_088218_", "_088219_", "_088220_",
  "_088221_", "_088222_", "_088223_", "_088224_", "_088225_", "_088226_", "_088227_", "_088228_", "_088229_",
  "_088230_", "_088231_", "_088232_", "_088233_", "_088234_", "_088235_", "_088236_", "_088237_", "_088238_",
  "_088239_", "_088241_", "_088242_", "_088243_", "_088244_", "_088245_", "_088246_", "_088248_", "_088249_",
  "_088250_", "_088251_", "_088252_", "_088253_", "_088254_", "_088613_", "_088614_", "_088615_", "_088616_",
  "_088617_", "_088618_", "_088619_", "_088620_", "_088621_", "_088622_", "_088623_", "_088624_", "_088625_",
  "_088626_", "_088627_", "_088628_", "_088629_", "_088630_", "_088631_", "_088632_", "_088633_", "_088634_",
  "_088635_", "_088636_", "_088637_", "_088638_", "_088639_", "_088640_", "_088641_", "_088642_", "_088643_",
  "_088644_", "_088645_", "_088646_", "_088647_", "_088648_", "_088649_", "_088650_", "_088651_", "_088652_",
  "_088653_", "_088654_", "_089318_", "_089319_", "_089320_", "_089321_", "_089322_", "_089323_", "_089324_",
  "_089325_", "_089326_", "_089327_", "_089328_", "_089329_", "_089330_", "_089331_", "_089332_", "_089333_",
  "_089334_", "_089335_", "_089336_", "_089337_", "_089338_", "_089339_", "_089340_", "_089341_", "_089342_",
  "_089343_", "_089344_", "_089345_", "_089346_", "_089347_", "_089348_", "_089349_", "_089350_", "_089351_",
  "_089352_", "_089353_", "_089354_", "_089355_", "_089356_", "_089357_", "_089358_", "_089359_", "_089360_",
  "_089361_", "_089362_", "_089363_", "_089364_", "_089365_", "_089366_", "_089367_", "_089368_", "_089369_",
  "_089370_", "_089371_", "_089372_", "_089373_", "_089374_", "_089375_", "_089376_", "_089377_", "_089378_",
  "_089379_", "_089380_", "_089381_", "_089382_", "_089383_", "_089384_", "_089385_", "_089386_", "_089387_",
  "_089388_", "_089389_", "_089390_", "_089391_", "_089392_", "_089393_", "_089394_", "_089395_", "_089396_",
  "_089397_", "_089398_", "_089399_", "_089400_", "_089401_", "_089402_", "_089403_", "_089404_", "_089405_",
  "_089406_", "_089407_", "_089408_", "_089409_", "_089410_", "_089411_", "_089412_", "_089413_", "_089414_",
  "_089415_", "_089416_", "_089417_", "_089418_", "_089419_", "_089420_", "_089421_", "_089422_", "_089423_",
  "_089424_", "_089425_", "_089426_", "_089427_", "_089428_", "_089429_", "_089430_", "_089431_", "_089432_",
  "_089433_", "_089434_", "_089435_", "_089436_", "_089437_", "_089438_", "_089439_", "_089440_", "_089441_",
  "_089442_", "_089443_", "_089444_", "_089445_", "_089446_", "_089447_", "_089448_", "_089449_", "_089450_",
  "_089451_", "_089452_", "_089453_", "_089454_", "_089455_", "_089456_", "_089457_", "_089458_", "_089459_",
  "_089460_", "_089461_", "_089462_", "_089463_", "_089464_", "_089465_", "_089466_", "_089467_", "_089468_",
  "_089469_", "_089470_", "_089471_", "_089472_", "_089473_", "_089474_", "_089475_", "_089476_", "_089477_",
  "_089478_", "_089479_", "_089480_", "_089481_", "_089482_", "_089483_", "_089484_", "_089485_", "_089486_",
  "_089487_", "_089488_", "_089489_", "_089490_", "_089491_", "_089492_", "_089493_", "_089494_", "_089495_",
  "_089496_", "_089497_", "_089498_", "_089499_", "_089500_", "_089501_", "_089502_", "_089503_", "_089504_",
  "_089505_", "_089506_", "_090014_", "_090015_", "_090040_", "_090041_", "_090042_", "_090043_", "_090044_",
  "_090045_", "_090046_", "_090047_", "_090048_", "_090108_", "_090109_", "_090110_", "_090111_", "_090112_",
  "_090113_", "_090239_", "_090240_", "_090241_", "_090242_", "_090243_", "_090244_", "_090245_", "_090246_",
  "_090247_", "_090248_", "_090249_", "_090250_", "_090251_", "_090252_", "_090253_", "_090254_", "_090255_",
  "_090256_", "_090257_", "_090504_", "_090505_", "_090506_", "_090507_", "_090508_", "_090509_", "_090510_",
  "_090517_", "_090518_", "_090519_", "_090520_", "_090521_", "_090522_", "_090523_", "_090524_", "_090606_",
  "_090607_", "fanout18867", "fanout18980", "fanout18981", "fanout19013", "fanout19030", "fanout19408",
  "fanout19416", "fanout19467", "fanout19479", "fanout19545", "fanout19570", "fanout19571", "fanout19572",
  "fanout19573", "fanout19574", "fanout19575", "fanout19603", "fanout19604", "fanout19606", "fanout19607",
  "fanout21792", "fanout21794", "fanout21849", "fanout24076", "load_slew24073", "load_slew24074", "rebuffer14762",
  "rebuffer15110", "rebuffer15671", "rebuffer15846", "rebuffer15847", "rebuffer15848", "rebuffer15919",
  "rebuffer15940", "rebuffer15948", "rebuffer15969", "rebuffer15970", "rebuffer15971", "rebuffer15972",
  "rebuffer15974", "rebuffer15976", "rebuffer15977", "rebuffer16007", "rebuffer16008", "rebuffer1743",
  "rebuffer2128", "rebuffer2129", "rebuffer2130", "rebuffer2131", "rebuffer21904", "rebuffer22203", "rebuffer22246",
  "rebuffer22247", "rebuffer22248", "rebuffer23534", "rebuffer2362", "rebuffer23628", "rebuffer23656",
  "rebuffer2729", "rebuffer2730", "rebuffer2731", "rebuffer2732", "rebuffer2735", "rebuffer2816", "rebuffer2817",
  "rebuffer2823", "rebuffer2829", "rebuffer2830", "rebuffer4045", "rebuffer4104", "rebuffer4107", "rebuffer4108",
  "rebuffer4434", "rebuffer6709", "rebuffer6710", "rebuffer6711", "rebuffer6712", "rebuffer6713", "rebuffer6715",
  "rebuffer6717", "rebuffer7368", "rebuffer7391", "rebuffer7392", "rebuffer7697", "rebuffer7698", "rebuffer7699",
  "rebuffer7709", "rebuffer7712", "rebuffer7715", "rebuffer7716", "rebuffer7717", "rebuffer7719", "rebuffer7720",
  "rebuffer7721", "rebuffer7724", "rebuffer7725", "rebuffer7729", "rebuffer7929", "rebuffer7930", "rebuffer7931",
  "rebuffer7932", "rebuffer7933", "rebuffer7934", "rebuffer7935", "rebuffer7944", "rebuffer7986", "rebuffer7987",
  "rebuffer7988", "rebuffer7989", "rebuffer7993", "rebuffer7994", "rebuffer7999", "rebuffer8000", "rebuffer8001",
  "remap23224", "remap23324", "remap23325", "remap23355", "remap23358", "remap23404", "remap23405", "remap23406",
  "remap23417", "remap23421", "remap23422", "remap23423",
  # New registers
  "u_cell_path.u_bit_loader.cell_map_grant_q*$_DFFE_PP0P_", "u_cell_path.u_bit_loader.cell_map_list_q*$_DFFE_PP0P_",
  "u_cell_path.u_bit_loader.entry_minislot_q*$_DFF_P_", "u_cell_path.u_bit_loader.entry_read_q$_DFF_P_",
  "u_cell_path.u_bit_loader.item_minislot_q*$_DFF_P_", "u_cell_path.u_bit_loader.item_read_q$_DFF_P_",
  "u_cell_path.u_bit_loader.pipe_word_q*$_DFF_P_", "u_cell_path.u_bit_loader.previous_cells_q$_DFFE_PP0P_",
  "u_cell_path.u_bit_loader.previous_open_q$_DFFE_PP0P_", "u_cell_path.u_cell_map.bits_q*$_DFFE_PP_",
  "u_cell_path.u_cell_map.complete_q*$_DFFE_PP0P_", "u_cell_path.u_cell_map.grants_q*$_DFFE_PP0P_",
  "u_cell_path.u_cell_map.start_bits_q*$_DFFE_PP0P_", "u_cell_path.u_cell_map.start_group_q*$_DFFE_PP0P_",
  "u_cell_path.u_cell_map.started_q*$_DFFE_PP0P_", "u_cell_path.u_cell_map.walk_bits_q*$_DFF_P_",
  "u_cell_path.u_cell_map.walk_complete_q$_DFF_PP0_", "u_cell_path.u_cell_map.walk_grants_q*$_DFF_P_",
  "u_cell_path.u_interleaver.sparse_lasts_q*$_DFF_P_", "u_cell_path.u_interleaver.sparse_profiles_q*$_DFF_P_",
  "u_cell_path.u_interleaver.start_list_q*$_DFFE_PP0P_", "u_cell_path.u_interleaver.walk_bits_left_q*$_DFFE_PP_",
  "u_cell_path.u_interleaver.walk_count_q*$_DFF_PP0_", "u_cell_path.u_interleaver.walk_group_loaded_q$_DFFE_PP0P_",
  "u_cell_path.u_interleaver.walk_group_q*$_DFFE_PP_", "u_cell_path.u_interleaver.walk_group_valid_q$_DFFE_PP0P_",
  "u_front_end.mac_port_release_q$_DFFE_PN0P_",
  # Release flops on another clock net of their clock
  "u_test_ctrl.u_tap.instruction_q[0]$_DFFE_PN1P_", "u_test_ctrl.u_tap.instruction_q[1]$_DFFE_PN0P_",
  "u_test_ctrl.u_tap.instruction_q[2]$_DFFE_PN0P_", "u_test_ctrl.u_tap.instruction_q[3]$_DFFE_PN0P_",
  "u_test_ctrl.u_tap.start_req_q$_DFFE_PN0P_",
  # Clock buffers of the new flops' own subtree, its tap on an upper clk_core net and the delay
  # buffers that match its latency to the release's leaves
  "eco_clock_buffer_*",
]

# ------------------------------------------------------------------
# Delivered views
# ------------------------------------------------------------------

# The ECO layout's abstract and timing models are committed under views/eco; every run holds them to the ones that
# make eco-views has just built
[[rebuilt]]
committed = "views/eco/cwmb.lef"
built     = "build/eco/views/cwmb.lef"

[[rebuilt]]
committed = "views/eco/cwmb_*.lib"
built     = "build/eco/views/cwmb_*.lib"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The extra rules and the density rules run in signoff/cwmb_eco_drc.toml, as for release 1.1
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# Peak switching window of the patched testbench's sustained run after the first frame (make eco-peak-window):
# 339,500 ns, as for release 1.1, with 115,902 toggles against 115,819
from_ns = 339500
to_ns   = 340500

# The north-edge taps, as in signoff/cwmb.toml
sources.VDD = [["TopMetal2",  300.0, 1842.2], ["TopMetal2",  840.0, 1842.2], ["TopMetal2", 1380.0, 1842.2],
               ["TopMetal2", 1965.0, 1842.2], ["TopMetal2", 2505.0, 1842.2]]
sources.VSS = [["TopMetal2",  390.0, 1842.2], ["TopMetal2",  930.0, 1842.2], ["TopMetal2", 1470.0, 1842.2],
               ["TopMetal2", 2010.0, 1842.2], ["TopMetal2", 2550.0, 1842.2]]

# ------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------

# No idle cycle inside a symbol, and every first cell within the requirements' 8 cycles, on the walk run
[[goal]]
figure = "bench_band_idle_cycles"
max    = 0

[[goal]]
figure = "bench_first_cell_cycles_max"
max    = 8

# ------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops, the chains, the lock-up latch and the scan output gates are added after synthesis; scan shift is tested by the project's own shift simulation"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock to the next"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_fb[*].u_collar.fail_q", "g_map[*].u_collar.fail_q", "u_collar_acc.fail_q", "u_collar_ing.fail_q",
          "u_front_end.u_flush_from_core.ack_q", "u_front_end.u_flush_from_core.request_q",
          "u_front_end.u_flush_from_mac.ack_q", "u_front_end.u_flush_from_mac.request_q",
          "u_front_end.u_ingress_fifo.ing_a_men",
          "u_front_end.u_ingress_fifo.read_gray_core_q", "u_front_end.u_ingress_fifo.write_gray_q",
          "u_front_end.u_return_fifo.read_gray_q", "u_front_end.u_return_fifo.write_gray_q",
          "u_test_ctrl.u_mbist.done_q", "u_test_ctrl.u_mbist.fail_any_q", "u_test_ctrl.u_mbist.running_q",
          "u_test_ctrl.u_mbist.start_ack_q", "u_test_ctrl.u_tap.start_req_q"]
reason = "Gray FIFO pointers, flush request and acknowledge, the ING write enable for the MBIST idle test, and MBIST start and status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_front_end.u_return_fifo.store_q"]
reason = "return FIFO words, read on clk_mac only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_core_n"]
reason = "the core reset pin reaches only the capture stages of its reset synchronizers"

[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["rst_mac_n"]
reason = "besides its reset synchronizer, the MAC reset pin clears the port release register (u_front_end.mac_port_release_q), which resets the west port registers (mac_in_tready, mac_out) at once, because the MAC is in reset with them; the pin is released while that register's D input is 0, because the synchronizer's second capture stage that it reads rises two clk_mac edges later, and the register releases the port registers on a clk_mac edge, a timed path, while the synchronized domain reset holds their D inputs at 0"

[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["test_trst_n"]
reason = "IEEE 1149.1 resets the TAP directly from test_trst_n; the TAP's state is held while test_tck is stopped around the release, as the test access protocol requires"
