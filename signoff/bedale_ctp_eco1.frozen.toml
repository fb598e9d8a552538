# Written by eco/eco1/frozen.py from the ECO's list of swept cells (reports/eco1_removed.txt) and the
# new registers of its cones (cones.json). Do not edit: make eco1-stage compares it with the ECO's run.
[frozen]
start = "build/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 sweeps the 298 cells of the old cones, which drive nothing once the changed registers take the new cones (with the repair buffers, hold buffers and antenna diodes on them), and adds 13 registers (u_config.bcid_offset and u_config.bcid_unlock) as sinks of existing clock leaves of the configuration unit"
except = [
  "u_config.bcid_offset[0]$_DFFE_PN0P_",
  "u_config.bcid_offset[10]$_DFFE_PN0P_",
  "u_config.bcid_offset[11]$_DFFE_PN0P_",
  "u_config.bcid_offset[1]$_DFFE_PN0P_",
  "u_config.bcid_offset[2]$_DFFE_PN0P_",
  "u_config.bcid_offset[3]$_DFFE_PN0P_",
  "u_config.bcid_offset[4]$_DFFE_PN0P_",
  "u_config.bcid_offset[5]$_DFFE_PN0P_",
  "u_config.bcid_offset[6]$_DFFE_PN0P_",
  "u_config.bcid_offset[7]$_DFFE_PN0P_",
  "u_config.bcid_offset[8]$_DFFE_PN0P_",
  "u_config.bcid_offset[9]$_DFFE_PN0P_",
  "u_config.bcid_unlock$_DFF_PN0_",
  "_3865_",
  "_3866_",
  "_3867_",
  "_3868_",
  "_3869_",
  "_3871_",
  "_3872_",
  "_3873_",
  "_3874_",
  "_3878_",
  "_3880_",
  "_3881_",
  "_3882_",
  "_3883_",
  "_3885_",
  "_3887_",
  "_3889_",
  "_3890_",
  "_3891_",
  "_3892_",
  "_3893_",
  "_3894_",
  "_3895_",
  "_3896_",
  "_3902_",
  "_3903_",
  "_3904_",
  "_3905_",
  "_3907_",
  "_3913_",
  "_3914_",
  "_3915_",
  "_3916_",
  "_3918_",
  "_3924_",
  "_3925_",
  "_3926_",
  "_3927_",
  "_3929_",
  "_3933_",
  "_3934_",
  "_3935_",
  "_3936_",
  "_3937_",
  "_3939_",
  "_3947_",
  "_3948_",
  "_3949_",
  "_3950_",
  "_3951_",
  "_3952_",
  "_3953_",
  "_3955_",
  "_3956_",
  "_3959_",
  "_3960_",
  "_3961_",
  "_3962_",
  "_3963_",
  "_3964_",
  "_3965_",
  "_3967_",
  "_3969_",
  "_3970_",
  "_3971_",
  "_3974_",
  "_3975_",
  "_3976_",
  "_3977_",
  "_3978_",
  "_3979_",
  "_3980_",
  "_3981_",
  "_3982_",
  "_3985_",
  "_3986_",
  "_3987_",
  "_3988_",
  "_3989_",
  "_3990_",
  "_3991_",
  "_3994_",
  "_4406_",
  "_4407_",
  "_4409_",
  "_4410_",
  "_4411_",
  "_4412_",
  "_4423_",
  "_4425_",
  "_4426_",
  "_4427_",
  "_4428_",
  "_4429_",
  "_4430_",
  "_4431_",
  "_4433_",
  "_4435_",
  "_4437_",
  "_5161_",
  "_5167_",
  "_5168_",
  "_5171_",
  "_5172_",
  "_5176_",
  "_5177_",
  "_5180_",
  "_5181_",
  "_5182_",
  "_5183_",
  "_5184_",
  "_5186_",
  "_5189_",
  "_5190_",
  "_5191_",
  "_5192_",
  "_5193_",
  "_5194_",
  "_5195_",
  "_5196_",
  "_5199_",
  "_5200_",
  "_5201_",
  "_5202_",
  "_5203_",
  "_5204_",
  "_5205_",
  "_5206_",
  "_5207_",
  "_5210_",
  "_5211_",
  "_5212_",
  "_5213_",
  "_5214_",
  "_5215_",
  "_5216_",
  "_5217_",
  "_5218_",
  "_5219_",
  "_5220_",
  "_5221_",
  "_5222_",
  "_5223_",
  "_5224_",
  "_5225_",
  "_5226_",
  "_5227_",
  "_5228_",
  "_5229_",
  "_5230_",
  "_5231_",
  "_5232_",
  "_5233_",
  "_5234_",
  "_5236_",
  "_5237_",
  "_5239_",
  "_5240_",
  "_5241_",
  "_5242_",
  "_5243_",
  "_5244_",
  "_5245_",
  "_5246_",
  "_5248_",
  "_5250_",
  "_5251_",
  "_5252_",
  "_5302_",
  "_5303_",
  "_5304_",
  "_5305_",
  "_5306_",
  "_5307_",
  "_5308_",
  "_5309_",
  "_5310_",
  "_5311_",
  "_5312_",
  "_5313_",
  "_5314_",
  "_5315_",
  "_5316_",
  "_5317_",
  "_5318_",
  "_5319_",
  "_5320_",
  "_5321_",
  "_5322_",
  "_5323_",
  "_5324_",
  "_5325_",
  "_5327_",
  "_5328_",
  "_5329_",
  "_5330_",
  "_5331_",
  "_5332_",
  "_5333_",
  "_5334_",
  "_5335_",
  "_5416_",
  "_5487_",
  "_5488_",
  "_5499_",
  "_5515_",
  "_5516_",
  "_5517_",
  "_5519_",
  "_5520_",
  "_5521_",
  "_5522_",
  "_5523_",
  "_5536_",
  "_5537_",
  "_5540_",
  "_5541_",
  "_5543_",
  "_5544_",
  "_5549_",
  "_5550_",
  "_5552_",
  "_5553_",
  "_5555_",
  "_5556_",
  "_5558_",
  "_5559_",
  "_5560_",
  "_5561_",
  "_5563_",
  "_5564_",
  "_5672_",
  "_5673_",
  "hold13738",
  "hold13756",
  "hold13764",
  "hold13770",
  "place10111",
  "place10808",
  "place10832",
  "place10895",
  "place10898",
  "place11173",
  "place11389",
  "place11399",
  "place11782",
  "place11783",
  "place11788",
  "place8733",
  "place8734",
  "place8735",
  "place8736",
  "place8737",
  "place8738",
  "place8739",
  "place8747",
  "place8748",
  "place8749",
  "place8750",
  "place8760",
  "place8784",
  "place8785",
  "place8786",
  "place8787",
  "place8788",
  "place8789",
  "place9036",
  "place9037",
  "place9038",
  "place9146",
  "place9147",
  "place9148",
  "place9149",
  "place9150",
  "place9191",
  "place9192",
  "place9193",
  "place9195",
  "place9196",
  "place9197",
  "place9241",
  "place9242",
  "place9295",
  "place9296",
  "place9340",
  "place9341",
  "place9342",
  "place9345",
  "place9425",
  "place9469",
  "place9616",
  "place9624",
  "place9628",
  "place9832",
  "place9870",
  "place9871",
  "wire12724",
  "wire13504",
]
