# The sign-off configuration of release 2.1, the polarity ECO on release 2.0's repaired layout. The
# design is the patched copy of the sources that make writes under the ECO's build folder.
include = "signoff/epidote_rip_setup.toml"
design = "$build/design.json"

[vars]
stage = "8_polarity"
build = "build/polarity"

[files]
synth = "$build/1_synth.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

[decks]
extra_rules = false

# FROZEN
# The ECO keeps release 2.0's ports, pin shapes and order, outline and placement. A cell of 2.0 is
# removed only where a new cell takes its filler site, or where the change leaves it without a
# function (a buffer of the prefix's output that fed only the output stage).

[frozen]
start = "build/epidote_rip/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "fillers whose sites the ECO's new cells take, and buffers that fed only the output stage's old loads"
# REMOVED CELLS (written by scripts/frozen_except.py from the ECO stage's list of changes)
except = [
  "FILLER_545_6070",
  "FILLER_545_6078",
  "FILLER_545_6086",
  "FILLER_545_6094",
  "FILLER_545_6102",
  "FILLER_543_6053",
  "FILLER_546_6062",
  "FILLER_542_6016",
  "FILLER_539_5976",
  "FILLER_535_5809",
  "FILLER_535_5817",
  "FILLER_535_5825",
  "FILLER_535_5833",
  "FILLER_535_5841",
  "FILLER_229_5389",
  "FILLER_229_5397",
  "FILLER_229_5405",
  "FILLER_229_5413",
  "FILLER_229_5421",
  "FILLER_234_5127",
  "FILLER_234_5135",
  "FILLER_234_5143",
  "FILLER_234_5151",
  "FILLER_234_5159",
  "FILLER_313_3911",
  "FILLER_313_3919",
  "FILLER_313_3927",
  "FILLER_313_3935",
  "FILLER_313_3943",
  "FILLER_318_3933",
  "FILLER_318_3941",
  "FILLER_318_3949",
  "FILLER_318_3957",
  "FILLER_318_3965",
  "FILLER_327_3974",
  "FILLER_327_3982",
  "FILLER_327_3990",
  "FILLER_327_3998",
  "FILLER_327_4006",
  "FILLER_327_4022",
  "FILLER_327_4030",
  "FILLER_327_4038",
  "FILLER_327_4046",
  "FILLER_327_4054",
  "FILLER_330_3961",
  "FILLER_330_3969",
  "FILLER_330_3977",
  "FILLER_330_3985",
  "FILLER_330_3993",
  "FILLER_335_3995",
  "FILLER_335_4003",
  "FILLER_335_4011",
  "FILLER_335_4019",
  "FILLER_335_4027",
  "FILLER_331_4079",
  "FILLER_331_4087",
  "FILLER_331_4095",
  "FILLER_331_4103",
  "FILLER_331_4111",
  "FILLER_338_4080",
  "FILLER_338_4088",
  "FILLER_338_4096",
  "FILLER_338_4104",
  "FILLER_338_4112",
  "FILLER_342_4308",
  "FILLER_342_4316",
  "FILLER_342_4324",
  "FILLER_342_4332",
  "FILLER_342_4340",
  "FILLER_342_4342",
  "FILLER_351_3977",
  "FILLER_351_3985",
  "FILLER_351_3993",
  "FILLER_351_4001",
  "FILLER_351_4009",
  "FILLER_355_4256",
  "FILLER_355_4264",
  "FILLER_355_4272",
  "FILLER_355_4280",
  "FILLER_355_4288",
  "FILLER_353_4577",
  "FILLER_353_4585",
  "FILLER_353_4593",
  "FILLER_353_4601",
  "FILLER_353_4609",
  "FILLER_389_4874",
  "FILLER_389_4882",
  "FILLER_389_4890",
  "FILLER_389_4898",
  "FILLER_389_4906",
  "FILLER_395_4911",
  "FILLER_395_4919",
  "FILLER_395_4927",
  "FILLER_395_4935",
  "FILLER_395_4943",
  "FILLER_389_4681",
  "FILLER_389_4689",
  "FILLER_389_4697",
  "FILLER_389_4705",
  "FILLER_389_4713",
  "FILLER_395_4632",
  "FILLER_395_4640",
  "FILLER_395_4648",
  "FILLER_395_4656",
  "FILLER_395_4664",
  "FILLER_400_4906",
  "FILLER_400_4914",
  "FILLER_400_4922",
  "FILLER_400_4930",
  "FILLER_400_4938",
  "FILLER_391_6198",
  "FILLER_391_6206",
  "FILLER_391_6214",
  "FILLER_391_6222",
  "FILLER_391_6230",
  "FILLER_385_6210",
  "FILLER_385_6218",
  "FILLER_385_6226",
  "FILLER_385_6234",
  "FILLER_385_6242",
  "FILLER_377_6189",
  "FILLER_377_6197",
  "FILLER_377_6205",
  "FILLER_377_6213",
  "FILLER_377_6221",
  "FILLER_395_4845",
  "FILLER_395_4853",
  "FILLER_395_4861",
  "FILLER_391_4859",
  "FILLER_391_4867",
  "FILLER_398_4908",
  "FILLER_398_4916",
  "FILLER_398_4924",
  "FILLER_396_4921",
  "eco_polarity_fill_43",
  "eco_polarity_fill_44",
  "FILLER_233_5141",
  "FILLER_233_5145",
  "FILLER_232_5155",
  "FILLER_533_5870",
  "FILLER_533_5878",
  "FILLER_537_5977",
  "FILLER_226_5428",
  "FILLER_226_5444",
  "FILLER_226_5448",
  "FILLER_239_5481",
  "FILLER_416_5808",
  "FILLER_533_5792",
  "FILLER_533_5794",
  "FILLER_315_3904",
  "FILLER_315_3925",
  "FILLER_225_3937",
  "FILLER_225_3939",
  "FILLER_224_3955",
  "FILLER_218_4648",
  "eco_polarity_fill_46",
  "FILLER_232_5163",
  "FILLER_318_3925",
  "FILLER_319_3929",
  "FILLER_327_3966",
  "FILLER_327_3958",
  "FILLER_322_3952",
  "FILLER_323_3931",
  "FILLER_330_3953",
  "FILLER_331_3935",
  "FILLER_331_3939",
  "FILLER_325_3954",
  "FILLER_327_3932",
  "FILLER_325_3937",
  "eco_polarity_fill_62",
  "FILLER_319_3937",
  "FILLER_334_4012",
  "eco_polarity_fill_75",
  "eco_polarity_fill_76",
  "FILLER_334_4020",
  "FILLER_335_4041",
  "eco_polarity_fill_80",
  "eco_polarity_fill_81",
  "FILLER_335_4049",
  "FILLER_337_4045",
  "FILLER_339_4072",
  "FILLER_339_4076",
  "FILLER_341_4089",
  "eco_polarity_fill_87",
  "eco_polarity_fill_88",
  "FILLER_341_4097",
  "FILLER_348_4119",
  "eco_polarity_fill_92",
  "eco_polarity_fill_93",
  "FILLER_348_4127",
  "FILLER_354_4149",
  "FILLER_353_4141",
  "FILLER_395_4837",
  "FILLER_395_4822",
  "eco_polarity_fill_100",
  "FILLER_395_4814",
  "FILLER_394_4796",
  "FILLER_396_4787",
  "FILLER_393_4753",
  "FILLER_395_4774",
  "FILLER_389_6140",
  "FILLER_388_6190",
  "FILLER_384_6174",
  "FILLER_385_6185",
  "FILLER_383_6210",
  "FILLER_386_6204",
  "FILLER_310_6243",
  "FILLER_311_6316",
  "FILLER_310_6251",
  "FILLER_380_6358",
  "FILLER_374_6306",
  "FILLER_366_6332",
  "FILLER_310_6259",
  "FILLER_379_6340",
  "FILLER_367_6367",
  "FILLER_377_6338",
  "FILLER_310_6292",
  "FILLER_378_6374",
  "FILLER_305_6160",
  "FILLER_325_6304",
  "FILLER_312_6277",
  "FILLER_314_6370",
  "FILLER_376_6293",
  "FILLER_377_6314",
  "FILLER_363_6240",
  "FILLER_378_6382",
  "FILLER_309_6159",
  "FILLER_311_6334",
  "FILLER_369_6250",
  "FILLER_377_6322",
  "FILLER_311_6131",
  "FILLER_360_6377",
  "FILLER_324_6296",
  "FILLER_313_6382",
  "FILLER_378_6273",
  "FILLER_363_6340",
  "FILLER_364_6295",
  "FILLER_313_6337",
  "FILLER_313_6161",
  "FILLER_319_6292",
  "FILLER_360_6220",
  "FILLER_375_6368",
  "FILLER_359_6207",
  "FILLER_311_6300",
  "FILLER_316_6213",
  "FILLER_314_6300",
  "FILLER_334_6202",
  "FILLER_313_6227",
  "FILLER_319_6213",
  "FILLER_321_6338",
  "FILLER_316_6205",
  "FILLER_313_6235",
  "FILLER_363_6232",
  "FILLER_321_6330",
  "FILLER_318_6114",
  "FILLER_321_6223",
  "FILLER_316_6140",
  "FILLER_341_6279",
  "FILLER_319_6205",
  "FILLER_319_6284",
  "FILLER_316_6124",
  "FILLER_353_6301",
  "FILLER_320_6112",
  "FILLER_357_6208",
  "FILLER_309_6151",
  "FILLER_351_6362",
  "FILLER_337_6130",
  "FILLER_358_6272",
  "FILLER_349_6199",
  "FILLER_324_6288",
  "FILLER_330_6118",
  "FILLER_334_6210",
  "FILLER_333_6124",
  "FILLER_351_6370",
  "FILLER_342_6163",
  "FILLER_345_6245",
  "FILLER_339_6154",
  "FILLER_347_6345",
  "FILLER_330_6126",
  "FILLER_349_6228",
  "FILLER_356_6258",
  "FILLER_342_6376",
  "FILLER_340_6126",
  "FILLER_357_6289",
  "FILLER_344_6197",
  "FILLER_345_6335",
  "FILLER_326_6169",
  "FILLER_336_6227",
  "FILLER_336_6140",
  "FILLER_348_6380",
  "FILLER_344_6164",
  "FILLER_345_6261",
  "FILLER_341_6179",
  "FILLER_339_6374",
  "FILLER_333_6116",
  "FILLER_349_6244",
  "FILLER_349_6236",
  "FILLER_345_6370",
  "FILLER_339_6146",
  "FILLER_350_6336",
  "FILLER_320_6120",
  "FILLER_357_6238",
  "FILLER_339_6185",
  "FILLER_338_6214",
  "FILLER_333_6132",
  "FILLER_362_6375",
  "FILLER_343_6194",
  "FILLER_344_6309",
  "FILLER_342_6257",
  "FILLER_339_6382",
  "FILLER_330_6110",
  "FILLER_342_6265",
  "FILLER_358_6280",
  "FILLER_347_6337",
  "FILLER_345_6215",
  "FILLER_362_6383",
  "FILLER_348_6291",
  "FILLER_368_6344",
  "FILLER_337_6196",
  "FILLER_340_6212",
  "FILLER_340_6169",
  "FILLER_367_6375",
  "FILLER_367_6256",
  "FILLER_346_6313",
  "FILLER_354_6237",
  "FILLER_339_6344",
  "FILLER_335_6188",
  "FILLER_345_6253",
  "FILLER_359_6306",
  "FILLER_352_6296",
  "FILLER_344_6205",
  "FILLER_364_6379",
  "FILLER_345_6327",
  "FILLER_360_6306",
  "FILLER_326_6121",
  "FILLER_326_6125",
  "FILLER_326_6140",
  "FILLER_324_6155",
  "FILLER_337_6204",
  "FILLER_337_6208",
  "FILLER_340_6220",
  "FILLER_340_6224",
  "FILLER_332_6220",
  "FILLER_345_6269",
  "FILLER_351_6256",
  "FILLER_339_6285",
  "FILLER_339_6293",
  "FILLER_346_6305",
  "FILLER_345_6319",
  "FILLER_339_6352",
  "FILLER_339_6356",
  "FILLER_364_6358",
  "FILLER_364_6362",
  "FILLER_345_6384",
  "FILLER_360_6385",
  "FILLER_360_6389",
  "FILLER_334_6194",
  "FILLER_346_6321",
  "FILLER_346_6325",
  "FILLER_543_6169",
  "eco_polarity_fill_143",
  "eco_polarity_fill_144",
  "FILLER_543_6177",
  "FILLER_541_6165",
  "eco_polarity_fill_146",
  "FILLER_541_6173",
  "FILLER_543_6153",
  "FILLER_540_6165",
  "FILLER_541_6157",
  "eco_polarity_fill_149",
  "FILLER_543_6161",
  "eco_polarity_fill_147",
  "eco_polarity_fill_148",
  "FILLER_525_6168",
  "FILLER_536_6153",
  "FILLER_511_6081",
  "FILLER_384_4713",
  "FILLER_390_4791",
  "eco_polarity_fill_113",
  "FILLER_384_6182",
  "eco_polarity_fill_112",
  "FILLER_389_6184",
  "eco_polarity_fill_111",
  "FILLER_388_6198",
  "FILLER_344_4157",
  "eco_polarity_fill_97",
  "FILLER_233_5114",
  "FILLER_236_5160",
  "eco_polarity_fill_77",
  "FILLER_338_3994",
  "FILLER_340_4025",
  "FILLER_336_4076",
  "FILLER_341_4072",
  "FILLER_347_4087",
  "eco_polarity_fill_82",
  "FILLER_339_4059",
  "FILLER_317_3840",
  "eco_polarity_fill_55",
  "FILLER_315_3933",
  "eco_polarity_fill_162",
  "eco_polarity_fill_163",
  "FILLER_317_3856",
  "eco_polarity_fill_164",
  "eco_polarity_fill_166",
  "eco_polarity_fill_60",
  "FILLER_326_3898",
  "eco_polarity_fill_63",
  "FILLER_321_3917",
  "eco_polarity_fill_66",
  "FILLER_319_3841",
  "FILLER_317_3912",
  "FILLER_330_3938",
  "FILLER_334_3949",
  "FILLER_331_3916",
  "eco_polarity_fill_69",
  "FILLER_327_3916",
  "FILLER_329_3957",
  "FILLER_321_3907",
  "FILLER_322_3930",
  "FILLER_350_4090",
  "FILLER_350_4098",
  "eco_polarity_fill_174",
  "eco_polarity_fill_175",
  "FILLER_350_4102",
  "FILLER_535_5801",
  "FILLER_384_6156",
  "FILLER_387_6151",
  "FILLER_355_4164",
  "FILLER_352_4584",
  "FILLER_338_4037",
  "FILLER_381_6159",
  "eco_polarity_fill_89",
  "eco_polarity_fill_90",
  "eco_polarity_fill_91",
  "FILLER_341_4105",
  "FILLER_317_3953",
  "FILLER_315_3896",
  "eco_polarity_fill_67",
  "FILLER_322_3960",
  "FILLER_324_3984",
  "FILLER_332_4037",
  "FILLER_334_3957",
  "FILLER_331_3997",
  "FILLER_233_5130",
  "FILLER_391_4841",
]
# END OF REMOVED CELLS

# TARGETS
# No start cell moves. The cells added are bounded in the specification (Release 2.1): at most 330
# cells of logic and, for each placed cell, at most three fillers where it leaves part of a filler's
# site free.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1320
