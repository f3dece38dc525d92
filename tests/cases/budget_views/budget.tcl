set input_budget {
    gang      {gang_valid}                                              590  48
}
set output_budget {
    busy      {busy}                                                    680  21
}
