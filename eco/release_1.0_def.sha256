c2edde40d2109a9d7d1a9ab31e0aac0d0844bd8fcc7a7cf936f18de762e96c1c  build/flow/final/bdm_top.def
