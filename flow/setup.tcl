set platform $env(FLOW_HOME)/platforms/asap7
set build $env(PSE_BUILD)
set_thread_count $env(PSE_THREADS)
