# Written by 'make nbf_array_eco1-frozen' from the ECO's list of removed cells.
[frozen]
start = "build/nbf_array/eco/nbf_array.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_host.u_regs.tbl_select*",
  "_25105_",
  "_25835_",
  "_25836_",
  "_25838_",
  "_25839_",
  "_25840_",
  "_25841_",
  "_25842_",
  "_25844_",
  "_25845_",
  "_25846_",
  "_25847_",
  "_27596_",
  "_27597_",
  "_27598_",
  "_27751_",
  "_27768_",
  "_27785_",
  "_27802_",
  "_27803_",
  "_27813_",
  "_27814_",
  "_27952_",
  "_27953_",
  "_28110_",
  "_28111_",
  "_28112_",
  "_28113_",
  "_28115_",
  "_28116_",
  "_28118_",
  "_28119_",
  "_28120_",
  "_28121_",
  "_28122_",
  "_28123_",
  "_28124_",
  "_28125_",
  "_28126_",
  "_28128_",
  "_28132_",
  "_28137_",
  "_28141_",
  "_28142_",
  "_28143_",
  "_28144_",
  "_28145_",
  "_28146_",
  "_28147_",
  "_28148_",
  "_28149_",
  "_28150_",
  "_28151_",
  "_28152_",
  "_28153_",
  "_28154_",
  "_28155_",
  "_28156_",
  "_28157_",
  "_28158_",
  "_28159_",
  "_28160_",
  "_28161_",
  "_28162_",
  "_28163_",
  "_28164_",
  "_28165_",
  "_28166_",
  "_28167_",
  "_28168_",
  "_28169_",
  "_28170_",
  "_28171_",
  "_28172_",
  "_28173_",
  "_28174_",
  "_28175_",
  "_28176_",
  "_28177_",
  "_28178_",
  "_28179_",
  "_28180_",
  "_28181_",
  "_28182_",
  "_28183_",
  "_28184_",
  "_28185_",
  "_28186_",
  "_28187_",
  "_28188_",
  "_28189_",
  "_28190_",
  "_28191_",
  "_28192_",
  "_28193_",
  "_28194_",
  "_28195_",
  "_28196_",
  "_28197_",
  "_28198_",
  "_28199_",
  "_28200_",
  "_28201_",
  "_28202_",
  "_28203_",
  "_28204_",
  "_28205_",
  "_28206_",
  "_28207_",
  "_28208_",
  "_28209_",
  "_28210_",
  "_28211_",
  "_28212_",
  "_28213_",
  "_28214_",
  "_28215_",
  "_28216_",
  "_28217_",
  "_28218_",
  "_28219_",
  "_28220_",
  "_28221_",
  "_28222_",
  "_28223_",
  "_28224_",
  "_28225_",
  "_28226_",
  "_28227_",
  "_28228_",
  "_28229_",
  "_28230_",
  "_28231_",
  "_28232_",
  "_28233_",
  "_28234_",
  "_28235_",
  "_28236_",
  "_28237_",
  "_28238_",
  "_28239_",
  "_28240_",
  "_28241_",
  "_28242_",
  "_28243_",
  "_28244_",
  "_28245_",
  "_28246_",
  "_28247_",
  "_28248_",
  "_28249_",
  "_28250_",
  "_28251_",
  "_28252_",
  "_28253_",
  "_28254_",
  "_28255_",
  "_28256_",
  "_28257_",
  "_28258_",
  "_28259_",
  "_28260_",
  "_28261_",
  "_28262_",
  "_28263_",
  "_28264_",
  "_28265_",
  "_28266_",
  "_28267_",
  "_28268_",
  "_28269_",
  "_28270_",
  "_28271_",
  "_28272_",
  "_28273_",
  "_28274_",
  "_28275_",
  "_28276_",
  "_28277_",
  "_28278_",
  "_28279_",
  "_28280_",
  "_28281_",
  "_28282_",
  "_28283_",
  "_28284_",
  "_28285_",
  "_28286_",
  "_28287_",
  "_28288_",
  "_28289_",
  "_28290_",
  "_28291_",
  "_28292_",
  "_28293_",
  "_28294_",
  "_28295_",
  "_28296_",
  "_28297_",
  "_28298_",
  "_28299_",
  "_28300_",
  "_28302_",
  "_28303_",
  "_28304_",
  "_28305_",
  "_28306_",
  "_28308_",
  "_28309_",
  "_28311_",
  "_28312_",
  "_28313_",
  "_28314_",
  "_28315_",
  "_28316_",
  "_28317_",
  "_28318_",
  "_28319_",
  "_28320_",
  "_28321_",
  "_28322_",
  "_28323_",
  "_28324_",
  "_28325_",
  "_28326_",
  "_28327_",
  "_28328_",
  "_28329_",
  "_28330_",
  "_28331_",
  "_28332_",
  "_28333_",
  "_28334_",
  "_28335_",
  "_28336_",
  "_28338_",
  "_28339_",
  "_28340_",
  "_28341_",
  "_28342_",
  "_28343_",
  "_28344_",
  "_28345_",
  "_28346_",
  "_28347_",
  "_28348_",
  "_28349_",
  "_28350_",
  "_28351_",
  "_28352_",
  "_28353_",
  "_28354_",
  "_28355_",
  "_28356_",
  "_28357_",
  "_28358_",
  "_28359_",
  "_28360_",
  "_28361_",
  "_28362_",
  "_28363_",
  "_28364_",
  "_28365_",
  "_28366_",
  "_28367_",
  "_28368_",
  "_28369_",
  "_28370_",
  "_28371_",
  "_28372_",
  "_28373_",
  "_28374_",
  "_28375_",
  "_28376_",
  "_28377_",
  "_28378_",
  "_28379_",
  "_28380_",
  "_28381_",
  "_28382_",
  "_28383_",
  "_28384_",
  "_28385_",
  "_28386_",
  "_28387_",
  "_28388_",
  "_28389_",
  "_28390_",
  "_28391_",
  "_28392_",
  "_28393_",
  "_28394_",
  "_28395_",
  "_28396_",
  "_28397_",
  "_28398_",
  "_28399_",
  "_28400_",
  "_28401_",
  "_28402_",
  "_28403_",
  "_28404_",
  "_28405_",
  "_28406_",
  "_28407_",
  "_28408_",
  "_28409_",
  "_28410_",
  "_28411_",
  "_28412_",
  "_28413_",
  "_28414_",
  "_28415_",
  "_28416_",
  "_28417_",
  "_28418_",
  "_28419_",
  "_28420_",
  "_28421_",
  "_28422_",
  "_28423_",
  "_28424_",
  "_28425_",
  "_28426_",
  "_28427_",
  "_28428_",
  "_28429_",
  "_28430_",
  "_28431_",
  "_28432_",
  "_28433_",
  "_28434_",
  "_28435_",
  "_28436_",
  "_28437_",
  "_28438_",
  "_28439_",
  "_28440_",
  "_28441_",
  "_28442_",
  "_28443_",
  "_28444_",
  "_28445_",
  "_28446_",
  "_28447_",
  "_28448_",
  "_28449_",
  "_28450_",
  "_28451_",
  "_28452_",
  "_28453_",
  "_28454_",
  "_28455_",
  "_28456_",
  "_28457_",
  "_28458_",
  "_28459_",
  "_28460_",
  "_28461_",
  "_28462_",
  "_28756_",
  "_28757_",
  "_28758_",
  "_28759_",
  "_28760_",
  "_28761_",
  "_28762_",
  "_28763_",
  "_28764_",
  "_28765_",
  "_28766_",
  "_28767_",
  "_28768_",
  "_28769_",
  "_28770_",
  "_28771_",
  "_28772_",
  "_28773_",
  "_28774_",
  "_28775_",
  "_28776_",
  "_28777_",
  "_28778_",
  "_28779_",
  "_28780_",
  "_28781_",
  "_28782_",
  "_28783_",
  "_28784_",
  "_28785_",
  "_28786_",
  "_28787_",
  "_28788_",
  "_28789_",
  "_28790_",
  "_28791_",
  "_28792_",
  "_28793_",
  "_28794_",
  "_28795_",
  "_28796_",
  "_28797_",
  "_28798_",
  "_28799_",
  "_28800_",
  "_28801_",
  "_28802_",
  "_28803_",
  "_28804_",
  "_28805_",
  "_28806_",
  "_28807_",
  "_28808_",
  "_28809_",
  "_28810_",
  "_28811_",
  "_28812_",
  "_28813_",
  "_28814_",
  "_28815_",
  "_28816_",
  "_28817_",
  "_28818_",
  "_28819_",
  "_28820_",
  "_28821_",
  "_28822_",
  "_28823_",
  "_28824_",
  "_28825_",
  "_28826_",
  "_28827_",
  "_28828_",
  "_28829_",
  "_28830_",
  "_28831_",
  "_28832_",
  "_28833_",
  "_28834_",
  "_28835_",
  "_28836_",
  "_28837_",
  "_28838_",
  "_28839_",
  "_28840_",
  "_28841_",
  "_28842_",
  "_28843_",
  "_28844_",
  "_28845_",
  "_28846_",
  "_28847_",
  "_28848_",
  "_28849_",
  "_28850_",
  "_28851_",
  "_28852_",
  "_28853_",
  "_28854_",
  "_28855_",
  "_28856_",
  "_28857_",
  "_28858_",
  "_28859_",
  "_28860_",
  "_28861_",
  "_28862_",
  "_28863_",
  "_28864_",
  "_28865_",
  "_28866_",
  "_28867_",
  "_28868_",
  "_28869_",
  "_28870_",
  "_28871_",
  "_28872_",
  "_28873_",
  "_28874_",
  "_28875_",
  "_28876_",
  "_28877_",
  "_28878_",
  "_28879_",
  "_28880_",
  "_28881_",
  "_28882_",
  "_28883_",
  "_28884_",
  "_28885_",
  "_28886_",
  "_28887_",
  "_28888_",
  "_28889_",
  "_28890_",
  "_28891_",
  "_28892_",
  "_28893_",
  "_28894_",
  "_28895_",
  "_28896_",
  "_28897_",
  "_28898_",
  "_28899_",
  "_28900_",
  "_34500_",
  "_34501_",
  "_34502_",
  "_34503_",
  "_34504_",
  "_34505_",
  "_34506_",
  "_34507_",
  "_34508_",
  "_34509_",
  "_34510_",
  "_34511_",
  "_34512_",
  "_34513_",
  "_34514_",
  "_34515_",
  "_34516_",
  "_34879_",
  "_35378_",
  "_35379_",
  "_35380_",
  "_35382_",
  "_35383_",
  "_35384_",
  "_35385_",
  "_35386_",
  "_35387_",
  "_35388_",
  "_35389_",
  "_35390_",
  "_35391_",
  "_35392_",
  "_35393_",
  "_35394_",
  "_35395_",
  "_35398_",
  "_35403_",
  "_35404_",
  "_35405_",
  "_35442_",
  "_37061_",
  "_37062_",
  "_37063_",
  "_37064_",
  "_37065_",
  "_37066_",
  "_37067_",
  "_37068_",
  "_37069_",
  "_37070_",
  "_37083_",
  "_37087_",
  "_37091_",
  "_37121_",
  "_37122_",
  "_37123_",
  "_37124_",
  "_37125_",
  "_37126_",
  "_37127_",
  "_37128_",
  "_37129_",
  "_37130_",
  "hold23758",
  "hold23816",
  "hold23855",
  "hold23875",
  "hold26207",
  "hold26208",
  "hold26209",
  "hold26210",
  "hold26212",
  "hold26213",
  "hold26214",
  "hold26216",
  "hold26217",
  "hold26219",
  "hold26220",
  "hold26262",
  "hold26480",
  "hold26482",
  "hold26483",
  "hold26484",
  "hold26485",
  "hold26486",
  "hold26488",
  "hold26489",
  "hold26490",
  "hold26491",
  "hold26492",
  "hold26493",
  "hold26495",
  "hold26499",
  "hold26761",
  "hold27047",
  "hold27378",
  "hold27528",
  "hold27781",
  "hold27796",
  "hold27808",
  "hold27813",
  "hold27819",
  "hold27820",
  "hold27821",
  "hold27828",
  "hold27830",
  "hold27833",
  "hold27836",
  "hold27837",
  "hold27841",
  "hold27842",
  "hold27843",
  "hold27844",
  "hold27845",
  "hold27846",
  "hold27847",
  "hold27848",
  "hold28036",
  "hold28037",
  "hold28038",
  "hold28039",
  "load_slew20853",
  "load_slew20854",
  "load_slew20855",
  "load_slew20856",
  "load_slew20857",
  "load_slew20858",
  "load_slew20859",
  "load_slew20860",
  "load_slew20948",
  "load_slew20949",
  "load_slew20950",
  "load_slew20951",
  "load_slew20953",
  "load_slew20954",
  "load_slew21257",
  "load_slew21258",
  "load_slew21288",
  "load_slew21370",
  "load_slew21371",
  "load_slew21373",
  "load_slew21375",
  "rebuffer105",
  "rebuffer1166",
  "rebuffer12813",
  "rebuffer13081",
  "rebuffer13083",
  "rebuffer13092",
  "rebuffer13108",
  "rebuffer13111",
  "rebuffer13758",
  "rebuffer13778",
  "rebuffer13781",
  "rebuffer13783",
  "rebuffer13785",
  "rebuffer13787",
  "rebuffer13789",
  "rebuffer13791",
  "rebuffer13795",
  "rebuffer13803",
  "rebuffer13808",
  "rebuffer13813",
  "rebuffer13814",
  "rebuffer13815",
  "rebuffer13820",
  "rebuffer13821",
  "rebuffer13822",
  "rebuffer13824",
  "rebuffer13831",
  "rebuffer13846",
  "rebuffer13849",
  "rebuffer13964",
  "rebuffer13966",
  "rebuffer13970",
  "rebuffer13972",
  "rebuffer13975",
  "rebuffer13977",
  "rebuffer14156",
  "rebuffer14159",
  "rebuffer14161",
  "rebuffer14165",
  "rebuffer14166",
  "rebuffer14169",
  "rebuffer14170",
  "rebuffer14172",
  "rebuffer14174",
  "rebuffer14176",
  "rebuffer14178",
  "rebuffer14180",
  "rebuffer14182",
  "rebuffer14183",
  "rebuffer14184",
  "rebuffer15189",
  "rebuffer15190",
  "rebuffer15191",
  "rebuffer153",
  "rebuffer15507",
  "rebuffer15530",
  "rebuffer15550",
  "rebuffer15622",
  "rebuffer15630",
  "rebuffer15633",
  "rebuffer15876",
  "rebuffer15877",
  "rebuffer15879",
  "rebuffer15880",
  "rebuffer15881",
  "rebuffer15889",
  "rebuffer15901",
  "rebuffer15956",
  "rebuffer15957",
  "rebuffer16408",
  "rebuffer16475",
  "rebuffer16503",
  "rebuffer16509",
  "rebuffer16511",
  "rebuffer16515",
  "rebuffer16516",
  "rebuffer16523",
  "rebuffer16580",
  "rebuffer16581",
  "rebuffer16593",
  "rebuffer16604",
  "rebuffer16606",
  "rebuffer16608",
  "rebuffer16613",
  "rebuffer16615",
  "rebuffer16621",
  "rebuffer17311",
  "rebuffer17315",
  "rebuffer17317",
  "rebuffer18308",
  "rebuffer18312",
  "rebuffer18315",
  "rebuffer18316",
  "rebuffer18317",
  "rebuffer18325",
  "rebuffer18326",
  "rebuffer18328",
  "rebuffer18331",
  "rebuffer18332",
  "rebuffer18334",
  "rebuffer18336",
  "rebuffer18703",
  "rebuffer18704",
  "rebuffer19127",
  "rebuffer19222",
  "rebuffer19228",
  "rebuffer19282",
  "rebuffer19284",
  "rebuffer19286",
  "rebuffer19287",
  "rebuffer19308",
  "rebuffer19319",
  "rebuffer19425",
  "rebuffer19548",
  "rebuffer19743",
  "rebuffer19898",
  "rebuffer19914",
  "rebuffer19915",
  "rebuffer19992",
  "rebuffer20069",
  "rebuffer20115",
  "rebuffer20116",
  "rebuffer20160",
  "rebuffer20167",
  "rebuffer20260",
  "rebuffer20266",
  "rebuffer20269",
  "rebuffer20271",
  "rebuffer20281",
  "rebuffer20283",
  "rebuffer20291",
  "rebuffer20338",
  "rebuffer20393",
  "rebuffer20400",
  "rebuffer20404",
  "rebuffer20405",
  "rebuffer20408",
  "rebuffer20411",
  "rebuffer20412",
  "rebuffer20413",
  "rebuffer20414",
  "rebuffer20415",
  "rebuffer20417",
  "rebuffer21536",
  "rebuffer21621",
  "rebuffer22003",
  "rebuffer22237",
  "rebuffer22239",
  "rebuffer22241",
  "rebuffer22309",
  "rebuffer22310",
  "rebuffer22313",
  "rebuffer22318",
  "rebuffer22321",
  "rebuffer22325",
  "rebuffer22327",
  "rebuffer22328",
  "rebuffer22331",
  "rebuffer22332",
  "rebuffer22333",
  "rebuffer22334",
  "rebuffer22336",
  "rebuffer22437",
  "rebuffer22447",
  "rebuffer22451",
  "rebuffer22454",
  "rebuffer22456",
  "rebuffer22463",
  "rebuffer24643",
  "rebuffer24644",
  "rebuffer24645",
  "rebuffer25040",
  "rebuffer25041",
  "rebuffer25066",
  "rebuffer25224",
  "rebuffer25537",
  "rebuffer25544",
  "rebuffer25545",
  "rebuffer25546",
  "rebuffer25547",
  "rebuffer25569",
  "rebuffer25650",
  "rebuffer25652",
  "rebuffer25653",
  "rebuffer25773",
  "rebuffer25800",
  "rebuffer25801",
  "rebuffer25802",
  "rebuffer25803",
  "rebuffer25804",
  "rebuffer25805",
  "rebuffer25806",
  "rebuffer25807",
  "rebuffer25808",
  "rebuffer25809",
  "rebuffer25810",
  "rebuffer25811",
  "rebuffer25812",
  "rebuffer25813",
  "rebuffer25814",
  "rebuffer25815",
  "rebuffer25816",
  "rebuffer25817",
  "rebuffer25818",
  "rebuffer25819",
  "rebuffer25820",
  "rebuffer25821",
  "rebuffer25822",
  "rebuffer25823",
  "rebuffer25824",
  "rebuffer25917",
  "rebuffer25923",
  "rebuffer25924",
  "rebuffer25925",
  "rebuffer25926",
  "rebuffer25927",
  "rebuffer25928",
  "rebuffer25929",
  "rebuffer25930",
  "rebuffer25931",
  "rebuffer25932",
  "rebuffer25933",
  "rebuffer25934",
  "rebuffer25935",
  "rebuffer25936",
  "rebuffer25937",
  "rebuffer25972",
  "rebuffer26011",
  "rebuffer5044",
  "rebuffer5048",
  "rebuffer5132",
  "rebuffer5134",
  "rebuffer5258",
  "rebuffer5264",
  "rebuffer5265",
  "rebuffer5266",
  "rebuffer5269",
  "rebuffer5275",
  "rebuffer5278",
  "rebuffer5282",
  "rebuffer5284",
  "rebuffer5291",
  "rebuffer5293",
  "rebuffer5294",
  "rebuffer5296",
  "rebuffer5297",
  "rebuffer5299",
  "rebuffer5300",
  "rebuffer5301",
  "rebuffer5303",
  "rebuffer5304",
  "rebuffer5306",
  "rebuffer5308",
  "rebuffer5315",
  "rebuffer5316",
  "rebuffer5317",
  "rebuffer5319",
  "rebuffer5320",
  "rebuffer5321",
  "rebuffer5323",
  "rebuffer5324",
  "rebuffer5325",
  "rebuffer5326",
  "rebuffer5328",
  "rebuffer5329",
  "rebuffer5331",
  "rebuffer5332",
  "rebuffer5333",
  "rebuffer5334",
  "rebuffer5337",
  "rebuffer5338",
  "rebuffer5341",
  "rebuffer5342",
  "rebuffer5349",
  "rebuffer5350",
  "rebuffer5352",
  "rebuffer5355",
  "rebuffer5356",
  "rebuffer5359",
  "rebuffer5360",
  "rebuffer5362",
  "rebuffer5364",
  "rebuffer5365",
  "rebuffer5367",
  "rebuffer5368",
  "rebuffer5370",
  "rebuffer5371",
  "rebuffer5372",
  "rebuffer5373",
  "rebuffer5374",
  "rebuffer5375",
  "rebuffer5376",
  "rebuffer5377",
  "rebuffer5378",
  "rebuffer5379",
  "rebuffer5380",
  "rebuffer5382",
  "rebuffer5383",
  "rebuffer5384",
  "rebuffer5385",
  "rebuffer5386",
  "rebuffer5387",
  "rebuffer5388",
  "rebuffer5389",
  "rebuffer5390",
  "rebuffer5391",
  "rebuffer5392",
  "rebuffer5393",
  "rebuffer5394",
  "rebuffer5395",
  "rebuffer5396",
  "rebuffer5397",
  "rebuffer5399",
  "rebuffer5400",
  "rebuffer5401",
  "rebuffer5402",
  "rebuffer5403",
  "rebuffer5404",
  "rebuffer5406",
  "rebuffer5407",
  "rebuffer5408",
  "rebuffer5409",
  "rebuffer5410",
  "rebuffer5411",
  "rebuffer5412",
  "rebuffer5413",
  "rebuffer5512",
  "rebuffer6026",
  "rebuffer7249",
  "rebuffer7250",
  "rebuffer8125",
  "rebuffer8130",
  "remap22585",
  "remap22586",
  "remap22588",
  "remap22738",
]
reason = "the added flops hang from the nearest ungated leaf of the tree; the removed cells are the old cones of the changed registers and macro pins, which drive nothing once the new cones are connected"
