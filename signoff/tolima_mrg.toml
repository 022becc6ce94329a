# ============================================================================
# tolima_mrg.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/tolima_mrg.limits.toml"
design  = "designs/tolima_mrg.json"
patience = 4

# The partition's views: the routed partition's in base, which the early run
# in CI finds written from the placed partition; -D engine=eco reads the
# timing ECO's. The top's own results are those of make in base; -D variant
# reads a trial variant's.
[vars]
engine  = "base"
variant = "base"

[files]
synth = "build/tolima_mrg/results/asap7/tolima_mrg/$variant/1_2_yosys.v"
odb   = "build/tolima_mrg/results/asap7/tolima_mrg/$variant/6_final.odb"
gds   = "build/tolima_mrg/results/asap7/tolima_mrg/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tolima_mrg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tolima_mrg_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "mrg_engine"
lef  = "build/mrg_engine/results/asap7/mrg_engine/$engine/mrg_engine.lef"
gds  = "build/mrg_engine/results/asap7/mrg_engine/$engine/6_final.gds"
lib  = { slow = "build/mrg_engine/results/asap7/mrg_engine/$engine/mrg_engine_slow.lib", typical = "build/mrg_engine/results/asap7/mrg_engine/$engine/mrg_engine_typical.lib", fast = "build/mrg_engine/results/asap7/mrg_engine/$engine/mrg_engine_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset enters every domain that it clears through a two-stage synchronizer (mrg_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request_toggle", "u_config_cdc.response_toggle"]
reason = "toggle handshakes of the configuration crossing, two stages in mrg_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.request_operation_held", "u_config_cdc.request_address_held",
          "u_config_cdc.request_data_held", "u_config_cdc.response_data_held"]
reason = "held request and response words, loaded in the other domain only on a change of the synchronized toggle"

[[crossing]]
scheme = "static"
from   = [
          "u_engine_*.out_data[128]", "u_engine_*.out_data[129]", "u_engine_*.out_data[130]",
          "u_engine_*.out_data[131]", "u_engine_*.out_data[132]", "u_engine_*.out_data[133]",
          "u_engine_*.out_data[134]", "u_engine_*.out_data[135]", "u_engine_*.out_data[136]",
          "u_engine_*.out_data[137]", "u_engine_*.out_data[138]", "u_engine_*.out_data[139]",
          "u_engine_*.out_data[140]", "u_engine_*.out_data[141]", "u_engine_*.out_data[142]",
          "u_engine_*.out_data[143]", "u_engine_*.out_data[144]", "u_engine_*.out_data[145]",
          "u_engine_*.out_data[146]", "u_engine_*.out_data[147]", "u_engine_*.out_data[148]",
          "u_engine_*.out_data[149]", "u_engine_*.out_data[150]", "u_engine_*.out_data[151]",
          "u_engine_*.out_data[152]", "u_engine_*.out_data[153]", "u_engine_*.out_data[154]",
          "u_engine_*.out_data[155]", "u_engine_*.out_data[156]", "u_engine_*.out_data[157]",
          "u_engine_*.out_data[158]", "u_engine_*.out_data[159]", "u_engine_*.out_data[160]",
          "u_engine_*.out_data[161]", "u_engine_*.out_data[162]", "u_engine_*.out_data[163]",
          "u_engine_*.out_data[164]", "u_engine_*.out_data[165]", "u_engine_*.out_data[166]",
          "u_engine_*.out_data[167]", "u_engine_*.out_data[168]", "u_engine_*.out_data[169]",
          "u_engine_*.out_data[170]", "u_engine_*.out_data[171]", "u_engine_*.out_data[172]",
          "u_engine_*.out_data[173]", "u_engine_*.out_data[174]", "u_engine_*.out_data[175]",
          "u_engine_*.out_data[176]", "u_engine_*.out_data[177]", "u_engine_*.out_data[178]",
          "u_engine_*.out_data[179]", "u_engine_*.out_data[180]", "u_engine_*.out_data[181]",
          "u_engine_*.out_data[182]", "u_engine_*.out_data[183]", "u_engine_*.out_data[184]",
          "u_engine_*.out_data[185]", "u_engine_*.out_data[186]", "u_engine_*.out_data[187]",
          "u_engine_*.out_data[188]", "u_engine_*.out_data[189]", "u_engine_*.out_data[190]",
          "u_engine_*.out_data[191]", "u_engine_*.out_data[192]", "u_engine_*.out_data[193]",
          "u_engine_*.out_data[194]", "u_engine_*.out_data[195]", "u_engine_*.out_data[196]",
          "u_engine_*.out_data[197]", "u_engine_*.out_data[198]", "u_engine_*.out_data[199]",
          "u_engine_*.out_data[200]", "u_engine_*.out_data[201]", "u_engine_*.out_data[202]",
          "u_engine_*.out_data[203]", "u_engine_*.out_data[204]", "u_engine_*.out_data[205]",
          "u_engine_*.out_data[206]", "u_engine_*.out_data[207]", "u_engine_*.out_data[208]",
          "u_engine_*.out_data[209]", "u_engine_*.out_data[210]", "u_engine_*.out_data[211]",
          "u_engine_*.out_data[212]", "u_engine_*.out_data[213]", "u_engine_*.out_data[214]",
          "u_engine_*.out_data[215]", "u_engine_*.out_data[216]", "u_engine_*.out_data[217]",
          "u_engine_*.out_data[218]", "u_engine_*.out_data[219]", "u_engine_*.out_data[220]",
          "u_engine_*.out_data[221]", "u_engine_*.out_data[222]", "u_engine_*.out_data[223]",
          "u_engine_*.out_data[224]", "u_engine_*.out_data[225]", "u_engine_*.out_data[226]",
          "u_engine_*.out_data[227]", "u_engine_*.out_data[228]", "u_engine_*.out_data[229]",
          "u_engine_*.out_data[230]", "u_engine_*.out_data[231]", "u_engine_*.out_data[232]",
          "u_engine_*.out_data[233]", "u_engine_*.out_data[234]", "u_engine_*.out_data[235]",
          "u_engine_*.out_data[236]", "u_engine_*.out_data[237]", "u_engine_*.out_data[238]",
          "u_engine_*.out_data[239]", "u_engine_*.out_data[240]", "u_engine_*.out_data[241]",
          "u_engine_*.out_data[242]", "u_engine_*.out_data[243]", "u_engine_*.out_data[244]",
          "u_engine_*.out_data[245]", "u_engine_*.out_data[246]", "u_engine_*.out_data[247]",
          "u_engine_*.out_data[248]", "u_engine_*.out_data[249]", "u_engine_*.out_data[250]",
          "u_engine_*.out_data[251]", "u_engine_*.out_data[252]", "u_engine_*.out_data[253]",
          "u_engine_*.out_data[254]", "u_engine_*.out_data[255]", "u_engine_*.out_elem_valid[2]",
          "u_engine_*.out_elem_valid[3]"]
to     = [
          "out_data[128]", "out_data[129]", "out_data[130]", "out_data[131]", "out_data[132]",
          "out_data[133]", "out_data[134]", "out_data[135]", "out_data[136]", "out_data[137]",
          "out_data[138]", "out_data[139]", "out_data[140]", "out_data[141]", "out_data[142]",
          "out_data[143]", "out_data[144]", "out_data[145]", "out_data[146]", "out_data[147]",
          "out_data[148]", "out_data[149]", "out_data[150]", "out_data[151]", "out_data[152]",
          "out_data[153]", "out_data[154]", "out_data[155]", "out_data[156]", "out_data[157]",
          "out_data[158]", "out_data[159]", "out_data[160]", "out_data[161]", "out_data[162]",
          "out_data[163]", "out_data[164]", "out_data[165]", "out_data[166]", "out_data[167]",
          "out_data[168]", "out_data[169]", "out_data[170]", "out_data[171]", "out_data[172]",
          "out_data[173]", "out_data[174]", "out_data[175]", "out_data[176]", "out_data[177]",
          "out_data[178]", "out_data[179]", "out_data[180]", "out_data[181]", "out_data[182]",
          "out_data[183]", "out_data[184]", "out_data[185]", "out_data[186]", "out_data[187]",
          "out_data[188]", "out_data[189]", "out_data[190]", "out_data[191]", "out_data[192]",
          "out_data[193]", "out_data[194]", "out_data[195]", "out_data[196]", "out_data[197]",
          "out_data[198]", "out_data[199]", "out_data[200]", "out_data[201]", "out_data[202]",
          "out_data[203]", "out_data[204]", "out_data[205]", "out_data[206]", "out_data[207]",
          "out_data[208]", "out_data[209]", "out_data[210]", "out_data[211]", "out_data[212]",
          "out_data[213]", "out_data[214]", "out_data[215]", "out_data[216]", "out_data[217]",
          "out_data[218]", "out_data[219]", "out_data[220]", "out_data[221]", "out_data[222]",
          "out_data[223]", "out_data[224]", "out_data[225]", "out_data[226]", "out_data[227]",
          "out_data[228]", "out_data[229]", "out_data[230]", "out_data[231]", "out_data[232]",
          "out_data[233]", "out_data[234]", "out_data[235]", "out_data[236]", "out_data[237]",
          "out_data[238]", "out_data[239]", "out_data[240]", "out_data[241]", "out_data[242]",
          "out_data[243]", "out_data[244]", "out_data[245]", "out_data[246]", "out_data[247]",
          "out_data[248]", "out_data[249]", "out_data[250]", "out_data[251]", "out_data[252]",
          "out_data[253]", "out_data[254]", "out_data[255]", "out_data[384]", "out_data[385]",
          "out_data[386]", "out_data[387]", "out_data[388]", "out_data[389]", "out_data[390]",
          "out_data[391]", "out_data[392]", "out_data[393]", "out_data[394]", "out_data[395]",
          "out_data[396]", "out_data[397]", "out_data[398]", "out_data[399]", "out_data[400]",
          "out_data[401]", "out_data[402]", "out_data[403]", "out_data[404]", "out_data[405]",
          "out_data[406]", "out_data[407]", "out_data[408]", "out_data[409]", "out_data[410]",
          "out_data[411]", "out_data[412]", "out_data[413]", "out_data[414]", "out_data[415]",
          "out_data[416]", "out_data[417]", "out_data[418]", "out_data[419]", "out_data[420]",
          "out_data[421]", "out_data[422]", "out_data[423]", "out_data[424]", "out_data[425]",
          "out_data[426]", "out_data[427]", "out_data[428]", "out_data[429]", "out_data[430]",
          "out_data[431]", "out_data[432]", "out_data[433]", "out_data[434]", "out_data[435]",
          "out_data[436]", "out_data[437]", "out_data[438]", "out_data[439]", "out_data[440]",
          "out_data[441]", "out_data[442]", "out_data[443]", "out_data[444]", "out_data[445]",
          "out_data[446]", "out_data[447]", "out_data[448]", "out_data[449]", "out_data[450]",
          "out_data[451]", "out_data[452]", "out_data[453]", "out_data[454]", "out_data[455]",
          "out_data[456]", "out_data[457]", "out_data[458]", "out_data[459]", "out_data[460]",
          "out_data[461]", "out_data[462]", "out_data[463]", "out_data[464]", "out_data[465]",
          "out_data[466]", "out_data[467]", "out_data[468]", "out_data[469]", "out_data[470]",
          "out_data[471]", "out_data[472]", "out_data[473]", "out_data[474]", "out_data[475]",
          "out_data[476]", "out_data[477]", "out_data[478]", "out_data[479]", "out_data[480]",
          "out_data[481]", "out_data[482]", "out_data[483]", "out_data[484]", "out_data[485]",
          "out_data[486]", "out_data[487]", "out_data[488]", "out_data[489]", "out_data[490]",
          "out_data[491]", "out_data[492]", "out_data[493]", "out_data[494]", "out_data[495]",
          "out_data[496]", "out_data[497]", "out_data[498]", "out_data[499]", "out_data[500]",
          "out_data[501]", "out_data[502]", "out_data[503]", "out_data[504]", "out_data[505]",
          "out_data[506]", "out_data[507]", "out_data[508]", "out_data[509]", "out_data[510]",
          "out_data[511]", "out_data[640]", "out_data[641]", "out_data[642]", "out_data[643]",
          "out_data[644]", "out_data[645]", "out_data[646]", "out_data[647]", "out_data[648]",
          "out_data[649]", "out_data[650]", "out_data[651]", "out_data[652]", "out_data[653]",
          "out_data[654]", "out_data[655]", "out_data[656]", "out_data[657]", "out_data[658]",
          "out_data[659]", "out_data[660]", "out_data[661]", "out_data[662]", "out_data[663]",
          "out_data[664]", "out_data[665]", "out_data[666]", "out_data[667]", "out_data[668]",
          "out_data[669]", "out_data[670]", "out_data[671]", "out_data[672]", "out_data[673]",
          "out_data[674]", "out_data[675]", "out_data[676]", "out_data[677]", "out_data[678]",
          "out_data[679]", "out_data[680]", "out_data[681]", "out_data[682]", "out_data[683]",
          "out_data[684]", "out_data[685]", "out_data[686]", "out_data[687]", "out_data[688]",
          "out_data[689]", "out_data[690]", "out_data[691]", "out_data[692]", "out_data[693]",
          "out_data[694]", "out_data[695]", "out_data[696]", "out_data[697]", "out_data[698]",
          "out_data[699]", "out_data[700]", "out_data[701]", "out_data[702]", "out_data[703]",
          "out_data[704]", "out_data[705]", "out_data[706]", "out_data[707]", "out_data[708]",
          "out_data[709]", "out_data[710]", "out_data[711]", "out_data[712]", "out_data[713]",
          "out_data[714]", "out_data[715]", "out_data[716]", "out_data[717]", "out_data[718]",
          "out_data[719]", "out_data[720]", "out_data[721]", "out_data[722]", "out_data[723]",
          "out_data[724]", "out_data[725]", "out_data[726]", "out_data[727]", "out_data[728]",
          "out_data[729]", "out_data[730]", "out_data[731]", "out_data[732]", "out_data[733]",
          "out_data[734]", "out_data[735]", "out_data[736]", "out_data[737]", "out_data[738]",
          "out_data[739]", "out_data[740]", "out_data[741]", "out_data[742]", "out_data[743]",
          "out_data[744]", "out_data[745]", "out_data[746]", "out_data[747]", "out_data[748]",
          "out_data[749]", "out_data[750]", "out_data[751]", "out_data[752]", "out_data[753]",
          "out_data[754]", "out_data[755]", "out_data[756]", "out_data[757]", "out_data[758]",
          "out_data[759]", "out_data[760]", "out_data[761]", "out_data[762]", "out_data[763]",
          "out_data[764]", "out_data[765]", "out_data[766]", "out_data[767]", "out_data[896]",
          "out_data[897]", "out_data[898]", "out_data[899]", "out_data[900]", "out_data[901]",
          "out_data[902]", "out_data[903]", "out_data[904]", "out_data[905]", "out_data[906]",
          "out_data[907]", "out_data[908]", "out_data[909]", "out_data[910]", "out_data[911]",
          "out_data[912]", "out_data[913]", "out_data[914]", "out_data[915]", "out_data[916]",
          "out_data[917]", "out_data[918]", "out_data[919]", "out_data[920]", "out_data[921]",
          "out_data[922]", "out_data[923]", "out_data[924]", "out_data[925]", "out_data[926]",
          "out_data[927]", "out_data[928]", "out_data[929]", "out_data[930]", "out_data[931]",
          "out_data[932]", "out_data[933]", "out_data[934]", "out_data[935]", "out_data[936]",
          "out_data[937]", "out_data[938]", "out_data[939]", "out_data[940]", "out_data[941]",
          "out_data[942]", "out_data[943]", "out_data[944]", "out_data[945]", "out_data[946]",
          "out_data[947]", "out_data[948]", "out_data[949]", "out_data[950]", "out_data[951]",
          "out_data[952]", "out_data[953]", "out_data[954]", "out_data[955]", "out_data[956]",
          "out_data[957]", "out_data[958]", "out_data[959]", "out_data[960]", "out_data[961]",
          "out_data[962]", "out_data[963]", "out_data[964]", "out_data[965]", "out_data[966]",
          "out_data[967]", "out_data[968]", "out_data[969]", "out_data[970]", "out_data[971]",
          "out_data[972]", "out_data[973]", "out_data[974]", "out_data[975]", "out_data[976]",
          "out_data[977]", "out_data[978]", "out_data[979]", "out_data[980]", "out_data[981]",
          "out_data[982]", "out_data[983]", "out_data[984]", "out_data[985]", "out_data[986]",
          "out_data[987]", "out_data[988]", "out_data[989]", "out_data[990]", "out_data[991]",
          "out_data[992]", "out_data[993]", "out_data[994]", "out_data[995]", "out_data[996]",
          "out_data[997]", "out_data[998]", "out_data[999]", "out_data[1000]", "out_data[1001]",
          "out_data[1002]", "out_data[1003]", "out_data[1004]", "out_data[1005]", "out_data[1006]",
          "out_data[1007]", "out_data[1008]", "out_data[1009]", "out_data[1010]", "out_data[1011]",
          "out_data[1012]", "out_data[1013]", "out_data[1014]", "out_data[1015]", "out_data[1016]",
          "out_data[1017]", "out_data[1018]", "out_data[1019]", "out_data[1020]", "out_data[1021]",
          "out_data[1022]", "out_data[1023]", "out_elem_valid[2]", "out_elem_valid[3]",
          "out_elem_valid[6]", "out_elem_valid[7]", "out_elem_valid[10]", "out_elem_valid[11]",
          "out_elem_valid[14]", "out_elem_valid[15]"]
modes  = ["func"]
reason = "at LANES = 2 output elements 2 and 3 of each engine (out_data bits 128 to 255, out_elem_valid bits 2 and 3) are constant 0; the partition's timing view has no arc for a constant output, so these pins read as unclocked although nothing crosses"
