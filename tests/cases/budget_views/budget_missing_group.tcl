set input_budget {
    gang      {gang_valid}                                              590  48
    cfg       {cfg_swar*}                                               840  41
}
set output_budget {
    busy      {busy}                                                    680  21
}
